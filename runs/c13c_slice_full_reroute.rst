Slice c13 with an ECO that routes every net again (c13b, c13c)
==============================================================

Runs c13b and c13c took slice run c13's clean detailed route (commit f182e62,
see the record of c13) through the ECO stage again, at 8 threads, on the
scripts that follow c13's stalled ECO reroute:

- a reroute that stops on a pin without access point or leaves violations
  routes every signal net again along a fresh global route, in place of
  removing one cell's nets at a time; ``ECO_FULL_ROUTE=1`` goes there at once
  (cdc002f);
- a round that routed every net again is followed by a second round on its
  own extraction (79c29d7), and a full-reroute round repairs with 15 ps of
  setup and 20 ps of hold margin, since the reroute itself moves slack
  (841d2e8).

The machine on which both ran was shut down before their outputs were copied
out, so their databases, logs and reports are lost. The figures below are
the ones read off the flow's reports and the sign-off run's summary while
the runs stood; no excerpt of them can be committed.

Round one (c13b)
----------------

``ECO_FULL_ROUTE=1`` on c13's ``6_route.odb``, with the round-one margins
(0 ps setup, 10 ps hold): 34 slew buffers, 37 cells resized and 381 hold
buffers, 448 cells in all. The stage removed 44,262 wires and routed every
signal net again; the router came clean in 11 passes (33,532 violations after
the first). The final report read -12.1 ps of setup at SS and -4.6 ps of hold
at SS and -0.8 ps at FF: routing every net again moved setup by about 12 ps
and hold by about 15 ps against the ECO's own estimate, which is what set the
margins of 841d2e8.

A second round that routed only the nets it touched (127 cells) stopped on

::

    DRT-1231  u_queue.g_bank[0].g_entry[2].entry_q[239]_reg/SE has no access point

and was stopped.

Round two (c13c)
----------------

``ECO_FULL_ROUTE=1`` on c13b's database with the full-reroute margins (15 ps
setup, 20 ps hold): 3 slew buffers, 60 cells resized and 1,489 hold buffers,
1,552 cells in all. It removed 43,533 wires and the router came clean in 17
passes (34,785 violations after the first) in 80 minutes.

=====================================  ==================  ==================
final report                           c13 (no ECO)        c13c
=====================================  ==================  ==================
setup, SS                              -30.2 ps            +4.1 ps
hold, SS / FF                          -14.1 / -13.7 ps    +14.6 / +9.5 ps
router violations                      0                   0 (17 passes)
standard-cell area                     n/a                 15,046.7 um2
utilization                            n/a                 96.2%
=====================================  ==================  ==================

The standard-cell area and utilization above come from the area report of
the time, which counted taps, endcaps, fill and decap as standard cells, and
macros in the utilization. They describe a filled core, and the cells' own area
without fill was not read.

The abstract LEF written from c13c was identical to c13's: the ECO moves no
pin.

Whole sign-off run
------------------

``signoff run signoff/pwo_slice.toml`` on c13c. Read while the run stood:
lock, placement, size, structure, grid, design, crossings, equiv, bench,
parasitics, electrical, corners, lvs, rtl, coverage, macros, drc, routing,
gatesim, mutants and power passed. Slack was open on one item only:

- output hold in shift mode at FF, -6.0 ps, from
  ``u_ring_node.ring_out[7]_reg/QN`` to the port ``ring_out[7]`` (2 of 768
  endpoints, 8.5 ps in all). In shift mode the ring clock launches the
  register at 65 ps, and the port's budget counts from the mean arrival of
  the core clock, 163 ps. The flow's SDC leaves the port's shift-mode
  output hold unchecked, so neither the flow nor the ECO repairs it.

Setup and functional hold passed. The results of clocks, ir, levels and the
remaining checks had not been read when the machine stopped, so the run's
verdict is not known; the pending rows keep c12b's figures for those.

Next
----

The flow SDC should carry the ring outputs' shift-mode hold budget, so that
the ECO repairs those two endpoints; the slice then needs the run again from
its route, and a top on its views.
