Top on slice c12: snake chains, ring H-tree, new bump grid
==========================================================

Run t18 took the top from synthesis to GDS at 6 threads on the scripts of
commit 0734b1a, with the bump feed points of the commit after it. Floorplan
to detailed route ran on slice views written from c12's clock-tree database
(``SLICE_ABSTRACT_SOURCE=5_cts``); the final stage, the flow's reports and
sign-off read the views of c12's final database. Its changes since t17:

- the scan chains run through the slices in a snake (0, 1, 2, 3, 7, 6, 5, 4),
  so that every lockup latch ends a hop between neighbours;
- the ring clock gets the core clock's trunk and H-tree to the slice pins,
  and its leaf buffers move to the centre of their registers;
- global route repairs with a buffer every 120 um on the top's nets and a
  hold margin of 25 ps;
- M8 straps at 5.4 um, next to the slices' pin middles, and M9 straps 2.0 um
  wide at 6.25 um.

Tree and route
--------------

The slice pins came out at 369 to 384 ps (t17: 344 to 359 ps), after 36 delay buffers on the slices' half branches and
two at the ring port, which brought the ring clock from 316.2 to 366.1 ps
against 375.6 ps for the core clock at the slice pins. The groups were aimed
at 651.9 ps. Hold repair took 4,830 buffers after the tree and 2,330 at
global route, where the 120 um rule added 6,546 buffers on 5,578 nets. The
detailed route ended clean after seven passes (16,712, 2,881, 1,817, 15, 6,
6, 0) in 82 minutes.

The hold margin put hold buffers on setup paths. The worst path at global
route, ``u_allocator.next_seq[0]_reg`` to ``next_seq[7]_reg`` (-195.3 ps),
carried two ``HB4xp67`` of 115 and 118 ps.

=====================================  ==================  ==================
flow's final report                    t17                 t18
=====================================  ==================  ==================
setup, SS                              -238.5 ps           -209.6 ps
hold, FF                               -33.9 ps            -11.7 ps
slew over 0.32 ns, SS                  2,076 pins          82 pins
worst slew, SS                         0.713 ns            0.416 ns
top cells without fill and taps        33,412              42,982
=====================================  ==================  ==================

The worst setup paths now start at the root-port address inputs and end in
``u_port*.first_home`` and ``second_home``. The input budget of 590 ps
counts from the registers' mean arrival (613.8 ps), the slot-gated capture
register is clocked at 541.5 ps, a 129 ps hold buffer stands at the input,
and the home hash takes about 520 ps. Next come the allocator's broadcast
registers into slices 3 and 7, about 600 um in one cycle: a data path of
about 1,040 ps against 860 ps. Neither closes with repair alone.

Scan output names
-----------------

The first sign-off run on t18 failed structure:

::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
    what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], ...

With the snake, slice 7's ``scan_out`` nets, which the RTL names after the
top's ports, stayed in the chain when the ports moved to slice 4's, and the
netlist writer joined them to the ports by name. The stitch now renames such
a net, and the final stage renames any net that carries a port's name but
not its port. t18's final stage was run again with that guard (8 nets
renamed), and the run was started over. The layout did not change.

ECO
---

The ECO stage ran on a copy of the routed database at 4 threads. Before
repair setup read -209.6 ps at SS and hold -11.7 ps at FF. It buffered 36
nets for slew (58 buffers) and added 48 hold buffers; with the 1,139 new or
resized cells padded by a site, the reroute of 1,885 nets passed pin access
without a DRT-1231 stop. 20% into its first pass (3,525 violations) the
out-of-memory killer ended it, while a sign-off run, four flat-timing
sessions and a scan simulation shared the machine's 47 GB, and a second
kill ended that sign-off run. Sign-off was started again alone.

Sign-off
--------

The whole run on t18 (``--record``) read:

::

    OPEN  electrical   slew/func/SS: 82 pins over; worst place26807/A 0.4162 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.20963 ns, rp0_addr[31] to u_port0.first_home[4]_reg/D; 532 of 21287 endpoints
                       output_setup/func/SS: -0.14978 ns, u_slice4/scan_out[3] to scan_out[3]; 8 of 5762 endpoints
                       hold/func/FF: -0.011661 ns, u_slice1/scan_out[0] to scan_lockup_u_slice2_0/D; 9 of 21269 endpoints
    OPEN  clocks       slew/func/TT: 264.28 ps (at most 60), u_ring_reset_sync.stage1_reg/CLK; 46 of 4813 pins over
    PASS  ir           2 of 2 items passed

The new grid took the drop to 1.26% on VSS (8.82 mV at ``u_slice3``) and
1.18% on VDD (8.29 mV at ``u_slice7``), against 1.9%. The drop analysis of
t17's database with the new grid had read 8.74 and 8.38 mV.

Drc failed, on markers that came from the slice:

::

    FAIL  drc  fail rule/M4.W.3: 434 of 'M4 vertical width may not be an even integer
               multiple of its minimum width' at (691.61, 8.74) in tain_pwo, (691.39, 8.74),
               (513.97, 9.50) and 431 more; stock blocks have none
          note: the deck ran on 546 of the die's 2730 windows

They lie in the check-bit register files of the slices (slice 3's spans x
689 to 697 um and y 7.6 to 35.6 um at the top), where the register-file
macro grid's bar vias land on the M4 pins. c12's own run drew 47 of its 234
windows, none over the register file, and passed. The verdict was
``SIGNOFF FAIL tain_pwo: 24 passed; failed: drc; open: slack, clocks,
electrical, levels``; drc is listed in pending since.

=====================================  ==================  ==================
sign-off                               t17                 t18
=====================================  ==================  ==================
setup, SS                              -227.8 ps (508)     -209.6 ps (532)
hold, FF                               -33.9 ps (142)      -11.7 ps (9)
slew over 0.32 ns, SS                  2,076 pins          82 pins
clock pin slew, TT                     370.8 ps (39 pins)  264.3 ps (46 pins)
drop, VSS / VDD                        3.237% / 3.01%      1.26% / 1.18%
=====================================  ==================  ==================

The clock slew misses are the ones the flow's own TT report found before
sign-off: ``u_ring_reset_sync.stage1_reg`` 157 um from a ring leaf that its
dummy load had kept in place, and the slices' scan lockup latches,
which the tree builder hung on the top's register leaves far from them. The
scripts now buffer every clock pin more than 25 um from its driver and no
longer count dummy loads (2b8b72f). The output setup misses come from the
snake: the chains end in slice 4, at the west end of the north row, and the
``scan_out`` pins stood on the east edge; they now move west (16b4d46).

Own checks on t18 and c12: flat timing gave slow func setup -254.5 ps
(3,226 endpoints), fast func hold -17.7 ps (10) and fast shift hold -18.4 ps
(8), with slow shift hold met (t17: -10.7 ps). Insertion was 724.5 ps and
skew 150.5 ps (t17: 697.5 and 154.6 ps), the slice pins within 19.4 ps of
each other (t17: 46 ps). Scan shift passed at both levels (23,572 cycles at
the top through the snake), and so did the four-state reset simulation of
the RTL and both netlists. SLVT share was 1.1% at both levels. The power
ratios were not run again.
