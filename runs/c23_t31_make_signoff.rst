make signoff of the changed design (slice c23, top t31), stopped before sign-off
================================================================================

Runs c23 and t31 are one ``make signoff`` in a clean checkout of commit
1dfaac9, with an empty build folder and an empty ``HOME``, started at 19:18
UTC. It is the first layout of the design with the recall and window-depth
mends (design review rows F1 and F2), the 60 ps clock-path limit (P26), the
capture mode (F3) and the tree and ECO changes P22 to P25. Two changes went
into its checkout while it ran, before any stage read them:

- the bench of c5b7abb and 1dfaac9 (``tb/`` only), since sign-off's design
  check rejects a bench that overrides the design's parameters;
- ``flow/eco.tcl`` and ``flow/eco_procs.tcl`` of 650b8dc (the later clock in
  up to four passes, P23), copied in at 20:50, after the slice's ECO had
  started with the earlier files. The change acts only in the top's round.

The checkout's ``rtl/top/tain_pwo.sv`` still passes the depth to the slices
as a parameter, which 650b8dc replaces by the package setting. At a depth
of 256 both give the same design, but the slice's sign-off in this checkout
would fail its design check on those overrides (``make function`` at 1dfaac9
did). The run was stopped at about 23:10, during the top's detailed route
and before the slice's own sign-off in the run had ended.

Slice c23
---------

========================  ===================================  ==============
stage                     c23                                  c21
========================  ===================================  ==============
synthesis                 41,085 cells                         39,639 (c16)
floorplan utilization     56.8 %                               55.8 %
tree stage, SS            setup +16.1 ps, hold +6.8 ps at FF
global route, repaired    setup +11.6 ps SS, hold -6.1 ps FF,  +13.5, -5.6
                          no overflow
detailed route            clean after eight passes             nine passes
ECO round 1               184 slew buffers on 116 nets, 1,537  69 on 62,
                          hold buffers; whole reroute clean    1,442; twelve
                          after eight passes
ECO round 2               2 slew buffers, 16 hold buffers;     41 hold
                          DRT-1231 in the partial route and    buffers; one
                          in the first retry, the second       retry
                          retry clean after eight passes
final stage (flow SDC)    setup +6.5 ps SS, hold +10.1 ps FF   +1.1, +10.0
========================  ===================================  ==============

The route passes were 35806 8877 7321 502 21 7 7 0, and the ECO's whole
reroute 37961 9361 7870 499 74 30 30 0. Round 2's partial route stopped on
DRT-1231 at ``u_queue.g_bank[0].g_entry[0].entry_q[554]_reg/SE``, its first
retry at ``u_order.entries[56][3]_reg/SE`` and
``u_writeback.raw_data_q[384]_reg/SE``, and the second retry routed clean
(1004 122 53 41 8 8 11 0), all started by make's loop (design review P20). The recall change adds 256 pending
bits and their lowest-index tree, about 3.6 % more cells, and the slice met
setup at every stage it reached.

Clock slew at the tree stage
----------------------------

With the clock-path limit at 60 ps at every corner, neither level's tree
stage reported a clock pin over it (``report_check_types -max_slew
-violators`` in ``reports/5_cts_clock.txt`` is empty). Run c22, the slice of
d5eb5ec to its tree stage with the same limit, read at most 49.7 ps at SS
and 41.4 ps at TT on the same pins (the queue entries' gates), so the slow
corner was 1.2 times the typical one there, not 1.5. In t31's tree stage
``u_core_reset_sync.stage2_reg`` sits on a leaf with eight registers and no
buffer (P22); in t27 and t30 it sat on a branch net.

Top t31
-------

- Tree stage: 1,887 hold buffers (t27: 3,336), 80 hold chains moved behind
  their port buffer and design repair after them; the ring clock 348.0 ps
  at the slice pins against the core clock's 305.6 ps (two delay buffers);
  slice pins 301.3 to 309.9 ps and top registers 479.5 to 580.5 ps (t27:
  473.4 to 549.6 ps); setup -52.0 ps at SS.
- Global route after repair: setup -66.8 ps at SS (TNS -663.3 ps), hold
  -5.5 ps at FF, and 289 edges of overflow (5 at most on one edge); t27 had
  -7.6 ps and no overflow.
- Detailed route: 17988 2327 1507 14 7 7 1 1 1, then one violation in
  every pass until the session stopped it.

All 289 edges of overflow are on one net, ``net33826``, from the repair
buffer ``wire33836`` (BUFx16f at x = 468.1, y = 5.3 um, by the die's south
edge) to ``wire41108`` (x = 486.4, y = 130.8 um): 216 entries of vertical
congestion with a capacity of 0 at x = 490.77 um, from y = 21.7 to 123.1 um.
The global route's report of them went to a file with a garbled name in the
checkout's root, since that call named no report file (the stage now names
one). Whether the detailed route's last violation is on the same net was
not read.

The worst paths are the root-port address into the ports' home registers,
as in t27::

    590.00 1137.48 v input external delay          (mean clock 547.48 ps)
    ...
                  1662.02 v u_port0.first_home[7]_reg/D
                   475.25   clock network delay at the capture register
                  -66.78   slack (VIOLATED)

The hash still sits at x = 2 to 10 um and the home registers at x = 95 to
111 um. Their clock stands 72 ps before the mean arrival at the port
registers, from which the port budget counts, against 48 ps in t27, and the
data path is about 36 ps longer. To see whether the new tree-stage script
or the 60 ps limit caused it, t31's placement was run through the tree stage
again with the script and constraints of d5eb5ec (by hand, 6 threads). It
gave the same tree (top registers 479.5 to 580.5 ps, 1,887 hold buffers, 80
chains moved) and -52.2 ps, so the miss comes with this placement, which is
the first on the changed slice's views.

Slice sign-off on the current RTL
---------------------------------

Since the checkout's RTL still had the depth override, the slice's whole
sign-off was run by hand on c23's build with the RTL of 4acc919 (the
package setting, the same design at a depth of 256), in a checkout of its
own with its own output folder. It ended::

    FAIL  clocks  slew/func/TT: 66.031 ps (at most 60),
          u_queue.g_bank[1].g_entry[1].entry_q[373]_reg/CLK; 14 of 11363 pins over
    FAIL  record  cell_area_um2 7845.3 (7616.7), synth_cells 41081 (39635),
          timed_endpoints 84181 (47458)
    SIGNOFF FAIL pwo_slice (not signed off): 27 passed; failed: clocks, record

Setup +6.5 ps at SS and hold +8.0 ps, every mode met (capture too), and
electrical, equiv, drc, lvs, bench, mutants (survivors 22, 25, 90 and 98),
gatesim, power (33.58 mW) and ir passed. The electrical check passed the
60 ps clock-path limit at SS and FF while the clocks check read 66.0 ps at
TT on 14 pins, so the typical corner is not bounded by the slow one there;
the cause was not found. The record misses follow from the recall change
(cells) and the capture mode (timed endpoints).

Not run
-------

The top's ECO, final stage and sign-off did not run before the stop, nor
did any own check. The later
clock in up to four passes (P23) and the top's ECO wire repair (P24) are
therefore untested.
