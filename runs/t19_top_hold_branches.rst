Top with hold delay on its own branches, on slice c12 with one-row vias
=======================================================================

Run t19 took the top from synthesis to detailed route at 6 threads on the RTL
and scripts of commit 3ca6eb0, on slice c12's views (the final database's),
beside slice run c13 on the same machine. The final stage ran on the scripts
of 747076f. Its changes since t18:

- the root ports' slot gates open on ready and the slot pointer, no longer
  on the incoming valid (RTL, 3ca6eb0, for t18's -158.1 ps into the gates'
  enables);
- the slot registers' loads on each root-port input get a buffer of their
  own at placement (80 nets), and the allocator's bus registers' loads one
  ahead of the tree stage's repair (11 nets), so that hold repair finds them
  on a net of their own (098bb52);
- global route repairs hold with 8 ps again, and the flow SDC gives the bus
  registers alone 25 ps (098bb52);
- every clock pin more than 25 um from its driver gets a buffer of its own
  (2b8b72f), and the ``scan_out`` pins stand on the west edge (16b4d46).

There was no ECO. The top's pins are placed against the slice's pins, and
c13 had moved them, so t19 stayed on c12. Its GDS took c12 with the
register-file vias trimmed to one row of cuts on a 72 nm M4 landing by
``flow/regfile_via_eco.tcl`` (c12b), which changes one via definition and
no pin or wire. The script stops when it finds no two-row bar via or leaves
an M4 landing at an even multiple of 24 nm; run again on c12b's own output it
stopped with ``regfile_via_eco: no two-row bar via onto M4``.

Tree and route
--------------

The slice pins came out at 333.7 to 340.2 ps (t18: 369 to 384 ps) with 46
delay buffers and none at the ring port. The tree gave 47 clock pins a
buffer of their own. Hold repair took 5,578 buffers after the tree and 29 at
global route (t18: 4,830 and 2,330). The detailed route ended clean after
seven passes (14,347, 2,493, 1,402, 29, 5, 5, 0) in 108 minutes, on a machine
shared with the slice's route.

Hold repair still buffered some address inputs ahead of the home hash. On
the global-route database ``rp0_addr[42]`` kept an ``HB4xp67`` of 112 ps and
a hold ``BUFx4`` ahead of both the hash and the slot registers' branch. A
step that moves such loads back ahead of the hold buffers when their hold
allows it was written after this run and tried on its global-route database
(0c8da2b): 10 of 6,784 loads moved, and that path went from -108 to +32 ps on
placement parasitics. No routed run has used it yet.

=====================================  ==================  ==================
sign-off, whole run                    t18                 t19
=====================================  ==================  ==================
setup, SS                              -209.6 ps (532)     -157.5 ps (576)
total negative setup slack, SS         -23.4 ns            -19.5 ns
output setup, SS                       -149.8 ps           met
hold, FF                               -11.7 ps (9)        -9.7 ps (12)
slew over 0.32 ns, SS                  82 pins, 0.416 ns   54 pins, 0.427 ns
clock pin slew, TT                     264.3 ps (46 pins)  44.3 ps, passes
drop, VSS / VDD                        1.26% / 1.18%       0.767% / 0.850%
drc                                    434 M4.W.3 markers  passes
standard cells (placed)                42,982              41,836
=====================================  ==================  ==================

The worst setup paths now run from the allocator's broadcast registers into
slices 3 and 7 (-157.5 ps at ``u_slice7/bus0_data[195]``). A data path of
about 1,025 ps crosses 600 um of spine with 12 buffers, where the slice's
input budget leaves about 860 ps. Next come the root-port address inputs into
``first_home`` and ``second_home`` (-126.8 ps), then the release pointer into
slices 3 and 7 (-66.0 ps) and the allocator's own registers (-57.5 ps, from
-141.5 ps on t18). The slot gates' enables and the data inputs into the slot
registers, which missed by up to 158.1 and 96.4 ps on t18, now meet. Hold
misses by 9.7 ps at FF on 12 slot-to-bus paths, within the 25 ps that the
flow SDC gave them; the flow's global-route report had read -18.2 ps there
with that margin, since repair works on placement parasitics.

The clocks check now fails on one item only, port skew at SS: 60.6 ps
against 58.8 ps at ``u_allocator.first_select[3]_reg``.

Sign-off
--------

The whole run, recorded, ended ``SIGNOFF FAIL tain_pwo (not signed off): 23
passed; failed: routing, drc; open: slack, clocks, electrical, levels``.

Drc failed only on its pending row: nothing failed under ``tain_pwo:drc``
any more, so the row was removed. The deck ran on 546 windows again, and
they cover the places of t18's markers: its marker list holds markers of
waived rules at (690.1 to 691.2, 8.1 to 9.3) and (515.0, 9.4), beside t18's
M4.W.3 markers at (691.39 to 691.61, 8.69) and (513.89 to 514.18, 8.69 to
9.55), and no M4.W.3 marker anywhere.

::

    fail pending/*: nothing fails under the pending row tain_pwo:drc: remove the row
    note: the deck ran on 546 of the die's 2730 windows; --seed draws others

Routing stopped on one of its tiles, whose OpenROAD was killed (exit -9)
while our own checks and a bench run shared the machine; its other items
passed (no open nets, no shorts, nothing above M7):

::

    error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 142 STEP 2428 ;; see .../routing/tile17.log

The routing check ran again alone (``--only routing``) on the same files
and passed all 6 items in 1,048 s.

Own checks
----------

=====================================  ==================  ==================
own check                              t18 with c12        t19 with c12b
=====================================  ==================  ==================
flat setup, slow func                  -254.5 ps (3,226)   -200.4 ps (4,915)
flat hold, fast func                   -17.7 ps (10)       -9.7 ps (39)
flat hold, fast shift                  -18.4 ps (8)        -19.7 ps (95)
flat hold, slow shift                  met                 met
clock insertion, flat                  724.5 ps            701.4 ps
clock skew, flat                       150.5 ps            170.9 ps
top registers' insertion               574.0 to 724.5 ps   530.5 to 701.4 ps
slice pins' insertion                  344.7 to 364.1 ps   299.2 to 322.8 ps
SLVT share, top                        1.1%                1.2%
scan shift, top (Verilator)            passes              passes, 23,572 cycles
four-state reset, top netlist          passes              passes from cycle 6
=====================================  ==================  ==================

Flat setup now leads with ``slice_ring_rst_n[0]_reg`` into slice 7's ring
reset synchronizer (-200.4 ps) and the broadcast into slice 7's queue entries
(-190.9 ps). The slice pins came 40 ps earlier, which moved the slices'
registers away from the top's; the skew grew because the top's registers
start 44 ps earlier and end only 23 ps earlier.

Levels stays open because the slice's own run (c12b) is open.
