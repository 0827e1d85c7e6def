Slice, pins spread and a second detailed route
==============================================

Run c8 placed the spine-side pins four tracks apart and gave the clock pin
the size of the others. Placement met setup within 1.6 ps, the tree spans
297 to 341 ps at the slow corner (44 ps of skew) with 4,684 hold buffers, and
global route after repair left 202 edges of overflow (9 at most on one).

The overflow now gathers at x = 110 to 140 um and y = 90 to 123 um, in front
of the west edge of the upper data RAM, whose 600 or so pins all sit on M4 on
that edge, and above it. The first detailed-route pass gave 53,097 violations
(c7: 49,374), so spreading the pins did not remove the hot spot. The next
run needs a soft placement blockage some 6 um deep in front of each data
RAM's pin edge, as the placer otherwise fills that channel with logic.

Global-route timing, after repair on placement parasitics and a second route:

====================  ==========  ==========
corner, check         c7          c8
====================  ==========  ==========
slow setup WNS        -62.2 ps    -88.9 ps
fast hold WNS         -76.8 ps    -64.9 ps
fast hold TNS         -10.0 ns    -23.7 ns
====================  ==========  ==========

The full detailed route was stopped by mistake during its second pass, when
the top's router was stopped. Run c8x takes the same global route through
two passes only (``-droute_end_iter 1``, outside ``make``), so that the
slice reaches extraction, GDS and a whole sign-off run, with the router's
violations left in it.

Run c8x (two router passes, no ECO) left 27,993 router violations, and its
whole sign-off run (``signoff run signoff/pwo_slice.toml``) gave::

  PASS  lock, design, bench, coverage, mutants, rtl, equiv, size, placement,
        grid, macros, corners, parasitics
  FAIL  routing      3 of 41 items (router rules, e.g. CutSpacingTable V3 1,086)
  FAIL  drc          2 of 20 items (M3.S.6 1,959, M2.S.6 524 and more)
  FAIL  lvs          5 of 7 items (742 shorts, 6 wires missing from the GDS)
  FAIL  slack        setup -105.7 ps at SS, hold -61.5 ps at FF, shift hold -96.0 ps
  FAIL  electrical   slew up to 0.50 ns on 299 scan-in pins at SS
  FAIL  gatesim      the top's RTL assertion a_drain_within_count fires at the
                     first clock from a random start (see signoff/pending)
  FAIL  structure, crossings   lockup latch and ring crossings not listed;
                     both pass with the entries added afterwards

Our own checks on its netlist: ``make scan-shift-slice`` passes (8 chains,
2,966 cycles, Icarus), ``make reset-xsim-slice`` passes, and the SLVT share is
0.9%. The power, drop and clock checks had not finished when the session
ended.
