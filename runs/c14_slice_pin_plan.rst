Slice with the fixed pin plan, to the clock tree
================================================

Run c14 took the slice from synthesis to the clock tree at 4 threads on the
scripts of commit e9b42f4, the RTL unchanged since c13. Its pins come from the
fixed plan of ``flow/slice_pins.tcl``, its flow SDC carries the ring outputs'
shift-mode hold budget, and its area report leaves out taps and fill. A second
placement (c14b) took the same netlist through its own floorplan, grid,
placement at a density of 0.55 instead of 0.60 (``PLACE_DENSITY``) and tree,
outside ``make``, to show that the pins do not follow the cells.

Pins
----

The floorplan placed all 2,236 signal pins from the plan with no snapping
message, and ``make floorplan-check`` passed on c14's placed database::

    PASS  pin_plan: 2236 of 2236 pins on their planned sites
    PASS  pin_tracks: 0 pins off the M3 and M5 tracks
    PASS  pin_spacing: 0 pairs of pins less than four tracks apart
    FAIL  pin_plan: 2235 of 2236 pins on their planned sites (bus1_data[100] on M5 at 50.508, found M5 at 52.524)
    PASS  check_floorplan.tcl rejects bus1_data[100] moved by 2.016 um

The last two lines come from the moved-pin case, and the flipped-window case
still fails as it should. c14b passed the same pin items.

We wrote the abstract LEF with ``write_abstract_lef -bloat_occupied_layers``,
as the abstract stage does, from c14's tree and from c14b's placement and
tree. 39,647 of the 41,814 instances that both placements share stand at
different places, yet the three LEFs are the same file (17,979 lines, 17,938
of them in PIN sections). Run c13's LEF had differed from c12's in 10,482
lines. The LEF from the make rule with its timing views was not written,
because the typical view takes about eight minutes.

Area and timing
---------------

=============================  ============  ============  ============
figure                         floorplan     placement     clock tree
=============================  ============  ============  ============
standard cells (c14)           6,676.2 um2   7,125.6 um2   7,489.4 um2
utilization (c14)              55.5%         57.7%         59.5%
utilization (c14b)             55.5%         57.7%         59.6%
setup WNS, SS (c14)                          -3.6 ps       +16.7 ps
hold WNS, SS / FF (c14)                      +20.6/+4.9    +7.1/+6.7 ps
setup WNS, SS (c14b)                         -6.4 ps       -2.9 ps
=============================  ============  ============  ============

Taps and endcaps add 62.3 um2 and the macros 4,750.8 um2 over the core of
20,588.4 um2. The old report would have given 55.8% at the floorplan, with the
taps counted as cells. The trial global route after placement had no overflow,
and the tree's repair added 736 hold buffers (45,309 cells).

Ring output hold
----------------

On c14's tree database with placement parasitics at FF, ``ring_out[6]`` is
the worst ring output. The old flow SDC timed it only against ``ring_clk``,
where it read +100.3 ps. The new one adds the core clock's budget, which now
matches shift mode within a picosecond:

============================  ==============  ========
SDC                           group           slack
============================  ==============  ========
flow, before                  ``ring_clk``    +100.3 ps
flow, now                     ``clk``         +13.8 ps
shift (sign-off mode)         ``clk``         +13.0 ps
============================  ==============  ========

The shift SDC's required time is 0.8 ps later than the flow's, which the hold
margin of 8 ps covers. The register launches at 66 ps of ring-tree latency
against a core mean of about 158 ps. In c14 that path met with no hold buffer,
so the repair had nothing to add here. Whether the routed slice keeps it is
open until a run reaches the ECO.

Clock slew at ``scan_lockup_7``
-------------------------------

The far-sink buffers of commit 2b8b72f are in place: ``slice_cts.tcl`` calls
``buffer_far_sinks 25`` after the tree, and in c14 it added nine buffers. The
latch's clock pin now hangs on ``clkbuf_far_8`` of ``ring_clk`` and reads
13.7 ps at SS and 8.1 ps at FF on placement parasitics. Sign-off's 60 ps at TT
is judged on the routed slice, which this run did not reach.

What ran and what did not
-------------------------

``signoff run signoff/pwo_slice.toml --early build/pwo_slice/4_place.odb``
gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing. The early run reads the sign-off modes' SDCs, not the flow SDC.
Neither run was routed, so no sign-off slack, clock or DRC figure exists for
them, and the top has not been placed on the new abstract.
