Slice with the register-file grid, ring leaves at their registers
===================================================================

Run c12 took the slice from synthesis to GDS at 8 threads on the scripts of
commit 0d6d249. It is the first routed run of the register-file macro grid
(0.216 um M5 straps over the register file and two more M7 pairs over its
column, run c11 having been stopped in its first route pass), and it adds
three changes since c10:

- the ring clock's leaf buffers move to the centre of their registers after
  the tree, since c10's leaf ``clkbuf_2_3_0_ring_clk`` stood 44 um from its
  18 registers (79.7 ps of clock slew at TT);
- the tree and global-route stages repair setup with a margin of 15 ps, for
  the root clock gate's enable path that c10 missed by 18.7 ps;
- the ECO pads every new or resized cell by a site before legalization,
  against the pin-access stops (DRT-1231) of c10 and t17.

Tree and route
--------------

The tree moved one ring leaf 38.6 um to its 18 registers. Core-clock
insertion at SS came out at 302.6 to 342.1 ps (skew 39.5 ps), the ring clock
at 123.7 to 164.2 ps. With the margin, setup after the tree's repair was
+17.0 ps at SS and hold +4.4 ps at both corners. Global route had no
overflow. On its parasitics setup read -36.7 ps (register paths in the
write-back counters and ``u_recall.count_q``), hold -5.0 ps at SS and
-7.4 ps at FF. The detailed route ended clean after eight passes (31,048,
8,024, 6,953, 453, 28, 7, 7, 0) in 57 minutes.

ECO
---

On the extracted route setup read -24.4 ps and hold -17.8 ps at FF. The
stage buffered 60 nets for slew (103 buffers), swapped the threshold of 11
cells and added 361 hold buffers; its own last setup figure was -2.7 ps, at
the root gate's enable. With each of the 476 new or resized cells padded by
a site, the reroute of 919 nets ran clean after seven passes (2,621, 330,
184, 30, 16, 16, 0) with no pin-access stop, where c10 needed three retries.

::

    eco: 476 new or resized cells padded by a site
    eco: 476 cells new, resized or moved; 919 nets to route, 455 wires removed

=====================================  ==================  ==================
                                       c10                 c12
=====================================  ==================  ==================
setup, SS, final report                -18.5 ps            -4.3 ps
hold, SS / FF, final report            +10.4 / +9.4 ps     +9.1 / +5.5 ps
ECO reroute                            3 DRT-1231 retries  clean, no retry
standard cells without fill and taps   44,046              43,583
=====================================  ==================  ==================

The one setup miss left is ``bus1_valid`` into ``u_root_gate.u_icg/ENA``.
Synthesis builds the gate's nine-term OR with ``bus1_valid`` at its head, so
it passes five gates (an inverter, AND4, AND5, AND4 and NAND2), and the gate
is clocked about 220 ps ahead of the registers' mean arrival, from which the
input budget counts. Sign-off read -3.0 ps there. Keeping the OR of the
internal busy terms as a net of its own, so that the bus valids meet it in
the last gate, is the next step; it is an RTL change.

A report of clock pin slew at TT on the final database (our own, with the
typical Liberty) found one pin over 60 ps: ``scan_lockup_7/CLK`` at 79.3 ps.
That lockup latch ends the ring-clock run of chain 7 beside its first
core-clock flop, so the ring leaf that moved to its registers is still far
from it. It needs a clock buffer of its own.

Sign-off
--------

The whole run on c12 ended ``SIGNOFF OPEN pwo_slice (not signed off): 26
passed; open: slack, clocks``. It ran without ``--record``, so
``runs/signoff.csv`` still holds c10's figures, and every c12 figure came
within the recorded tolerance of them. The register-file grid took the drop
under the limit:

::

    PASS  ir           2 of 2 items passed, 1604 s
    drop/VSS  0.25471 % (at most 0.5), 1.78 mV at u_ram_check.u_regfile (101.812, 16.08)
    drop/VDD  0.332 % (at most 0.5), 2.32 mV at u_ram_check.u_regfile (101.812, 16.08)
    fail setup/func/SS: -0.002965 ns (at least 0), bus1_valid to u_root_gate.u_icg/ENA
    slew/func/TT 79.346 ps (at most 60), scan_lockup_7/CLK; 1 of 11096 pins over

=====================================  ==================  ==================
sign-off                               c10                 c12
=====================================  ==================  ==================
setup, SS                              -18.7 ps (2)        -3.0 ps (1)
hold, both modes                       met                 met
drop, VSS / VDD                        0.699% / 0.588%     0.255% / 0.332%
clock pin slew, TT                     79.7 ps (19 pins)   79.3 ps (1 pin)
power, sustained run                   35.67 mW            35.54 mW
checks passed                          23                  26
=====================================  ==================  ==================

The drc check ran the deck on 47 of the die's 234 windows, as it draws them.
