Slice from synthesis to its ECO on the revised RTL
=================================================

Run c19 took the slice from a clean build folder through synthesis,
floorplan, grid, placement, tree, global route and detailed route at 8
threads, on the RTL of the revision and the spacing-only trunk rule
(commit 943acfd for the stages up to route). The build folder of c18 was
lost with its machine, so every stage ran again. The stages up to global
route repeat c16 and c18 exactly: the tree reads the same levels and the
global route the same slack.

::

    FAIL  slice sinks: 11049 pins, 238.2 to 290.6 ps, skew 52.4 ps (floor 190, ceiling 240)
    slow  setup worst      6.9 ps      (global route, after repair)
    fast  hold  worst     -8.7 ps  total  -212.4 ps

Detailed route
--------------

Detailed route converged without the stall of c16, in nine passes::

    33143  7995  6439  351  27  7  7  1  0

so the spacing-only rule on the trunks routes where the rule of twice the
width did not. Extracted, before the ECO, the slice read -12.0 ps of setup
at SS (``recall_tag_q[2]_reg`` into ``u_recall.tag_q``) and -9.9 ps of hold
at FF (``u_writeback.line_mask_q`` into ``llc_wr_mask``, total -249.7 ps).

ECO
---

The ECO repaired slew on 50 nets, sized 69 cells and added 251 hold
buffers, 373 cells in all, and routed the 790 nets that they touched. The
router stopped after ten minutes on a pin of an untouched flop::

    [ERROR DRT-1231] Pin u_queue.g_bank\[1\].g_entry\[3\].entry_q\[82\]_reg/D does not have access point

The script then routed every net again, which takes about 45 minutes and
forces a second round. We stopped it and gave the ECO a retry (commit
130bb6c): the wires of every net on the named cell go, and the touched nets
are routed again. The retry got past the access point, but the partial route
then held 183 violations (50 shorts and 33 end-of-line keep-outs on M2, 26
spacing on M3) through some sixty passes of a few seconds each, because the
router does not rip up kept wires. Two cleanups that removed the wires of
the 153 nets that the report named (commit a7f6c3a) came back to
the same 183. The report was deleted by the next attempt, so which objects
the violations touched was not read.

The slice's ECO now routes every net again at once, with the margins of a
whole reroute (15 ps setup, 20 ps hold), in the ECO's single round (commit
b345502). Run c19c did so: 69 cells sized, 51 buffers on 50 nets and 1,433
hold buffers, then 43,317 signal wires removed and the whole slice routed
again in eight passes and about 50 minutes::

    35058  7686  6529  317  12  7  7  0

The final stage (extracted, flow SDC, both corners) reads:

==================  ====================  ====================
                    before the ECO        final
==================  ====================  ====================
setup SS            -12.0 ps (-74.6)      +7.0 ps
hold SS             +2.6 ps               +11.2 ps
hold FF             -9.9 ps (-249.7)      -4.5 ps (1 endpoint)
cell area           7,450.9 um2 (59.3%)   7,602.2 um2 (60.0%)
router violations   0                     0
==================  ====================  ====================

The last hold miss is ``u_writeback.raw_check_q[11]_reg`` into
``raw_check_q[54]_reg`` at FF, which the 20 ps margin of the whole reroute
did not cover; the reroute moved it after repair.

Abstract
--------

The views were written again from the final database. The LEF's pins are
the same as the tree stage's; only the obstruction on each layer grew, from
x 1.296 to 171.504 um to x 1.093 to 172.181 um, where routed wires now
reach within 0.62 um of the slice's east edge. The top of run t23 was placed
and routed against the tree stage's LEF, so its channel wires were not kept
clear of that margin.

Not checked
-----------

Why the partial route's 183 violations did not clear. The top's ECO keeps
the partial route and its retries, so its record shows whether the same
happens there.

Sign-off
--------

The whole sign-off of c19c (``signoff run signoff/pwo_slice.toml --record``,
793 s) first read SIGNOFF FAIL with 25 checks passing: clocks failed only
because nothing failed under its pending row (clock slew 49.8 ps at TT
against 60 ps, port skew 40.9 ps against 58.8 ps), and electrical on slew
and fanout::

    fail slew/func/SS: 13 pins over; worst u_queue.g_bank[0].g_entry[0].entry_q[686]_reg/SI 0.3503 ns (at most 0.32)
    fail fanout/func/SS: 15 pins over; worst clkbuf_leaf_19_u_writeback.raw_clk/Y 37 (at most 32)
    fail hold/func/FF: -0.004498 ns (at least 0), u_writeback.raw_check_q[11]_reg/QN to u_writeback.raw_check_q[54]_reg/SI

With the clocks row removed and rows for the slack and electrical misses,
the same run again (880 s) reads::

    SIGNOFF OPEN pwo_slice (not signed off): 26 passed; open: slack, electrical

drc, lvs, equiv, rtl, gatesim, mutants (survivors 21 and 90), ir (0.279% on
VSS, 0.353% on VDD at the check-bit register file) and power (33.54 mW at TT
on the sustained run) pass. The slew misses are scan inputs on long hops,
which the ECO repaired on the route before its whole reroute; the fanout
misses are leaves of the tree builder's clusters. The ring output's
shift-mode hold, open since c13c, is met.
