Clean make signoff with the recall, reset-check and clock-tree changes (slice c26, top t34)
=========================================================================================

Runs c26 and t34 are one ``make signoff`` in a clean checkout, with an empty
build folder and an empty ``HOME``, started at 13:48 UTC at commit 43aebee.
It went on at d121127 in the same build folder before any ECO stage had
started; the commits between change only ``flow/eco.tcl``,
``flow/eco_procs.tcl`` and ``signoff/pending``, which no stage before the
ECO reads. Every stage ran at 8 threads, the top's ECO at 12.

A first start at 70736da (c26a, 13:08) was stopped at 13:48, during the
slice's detailed route and the top's global route, once the slice's tree had
been read (below); its build folder was emptied.

The session had to land before the run ended: the slice went through its
whole sign-off, and the top's ECO was in its first round's global route when
this record was written (18:00), so t34 has no final stage, sign-off or own
checks on it. The figures below are the stages' own reports and the slice's
sign-off.

Changes since c25 and t33
-------------------------

- ``pwo_slice_recall``: the assertion ``a_pending_set_once`` as a plain
  implication and the retry state's LOOKUP step as if/else (70736da). The
  four-state reset check's RTL run compiles again in Icarus 13: ``make
  reset-xsim-rtl`` passes at both levels (slice control outputs known from
  cycle 3, top from cycle 6). With the recall unit of 5f6a840 in place of
  the new one, the same script stops::

      pwo_slice_recall.sv:304: syntax error
      pwo_slice_recall.sv:303: error: Error in property_spec of concurrent assertion item.

- Flat timing applies the top SDC's setup cut into slice scan inputs 0 to 6
  through the slices' hierarchical pins.
- The slice's tree stage (43aebee): far sinks join a leaf by the distance
  from its output pin, a group takes a delay buffer only when 14 ps short,
  and a leaf whose earliest sink lies 45 ps before the latest sink takes a
  BUFx2 (two rounds).
- The top's ECO (a8ec9ca, d121127): before its repair, the first round
  delays every leaf of top registers and every slice whose earliest sink
  lies more than 90 ps before the latest core-clock sink of either level
  (``balance_clock_window``), and reads the SDC again after it.

The slice's tree
----------------

On the same placement, c26a's tree stage and c26's:

=================================  ====================  ====================
tree stage, SS, from the clk pin   c26a (70736da)        c26 (43aebee)
=================================  ====================  ====================
sinks                              225.5 to 302.6 ps     240.9 to 285.8 ps
earliest                           core_rst_n_reg on     write-back output
                                   its own leaf          leaves
latest                             two sinks below       an SRAM clock pin of
                                   ``clkbuf_far_29578``  the root gate's tree
delay buffers                      42                    28, and 7 early
                                                         leaves delayed
setup SS / hold FF                 +18.1 / +6.0 ps       +14.7 / +8.2 ps
=================================  ====================  ====================

In c26a five sinks had joined a leaf under 25 um from the leaf's origin
that stood over 25 um from its output pin, and ``buffer_far_sinks`` gave
them a buffer a level below it (290.6 to 302.6 ps), while a far sink's own
leaf (a BUFx6f with one load) and two lightly loaded write-back leaves came
20 to 40 ps ahead of the median.

Slice c26
---------

- global route after repair: setup +5.1 ps at SS, hold -28.6 ps at FF
  (scan shift hops between write-back output registers), no overflow;
- detailed route clean after eight passes (35418 8775 7480 430 6 3 3 0);
- ECO round 1: 1,691 new or resized cells, the whole reroute clean after
  nine passes (36649 9345 7706 535 41 11 10 10 0); setup -4.7 ps at SS on
  ``u_request.u_send_gate.u_icg/ENA``, hold +2.0 ps at FF;
- ECO round 2: one pin swap took that endpoint to +0.1 ps, and 10 hold
  buffers went in; the partial route stopped on DRT-1231 and its retry
  routed clean (470 24 10 1 1 0);
- clock slew stage: worst register clock pin 59.4 ps at SS, 8 pins over 55
  ps on one leaf, which was split.
- final stage: setup -0.5 ps at SS on the same enable, hold +10.1 ps at
  SS and +10.5 ps at FF; standard cells 7,832.0 um2; synthesis 41,084 cells
  (c25: 41,081).

The slice's whole sign-off in the run ended::

    SIGNOFF FAIL pwo_slice (not signed off): 28 passed; failed: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults

- slack: ``setup/func/SS: -0.000489 ns (at least 0),
  u_queue.list_read_q[1]_reg/QN to u_request.u_send_gate.u_icg/ENA; 1 of
  23496 endpoints miss``. The gate is clocked 94 ps ahead of the launching
  register (145.2 against 239.6 ps). Every other item of every mode and
  corner passes; hold +8.6 ps (shift, SS).
- clocks: clock pin slew at most 49.9 ps at TT (c25: 45.9), port skew
  20.5 ps at SS (c25: 40.2) against 58.8 ps.
- ir 0.279% on VSS and 0.411% on VDD (0.5%), power 33.58 mW at TT, mutants
  28 of 30 and 18 of 20 control, record within 2% of runs/signoff.csv, drc,
  lvs, routing, gatesim, equiv and bench pass.

The routed slice's own sinks, read by sta on its netlist and extraction
with the functional SDC at SS, as the flat check counts them from the first
cell that the clock pin feeds (41.2 ps after the pin): 186.0 to 228.8 ps
(42.8 ps; c25 read 164.4 to 250.3 ps in the flat check), the earliest the
write-back output registers, the latest ``u_ram_data.u_low/clk``.

The partial rounds repair setup to a 5 ps margin since dbb8bd1 (design
review P33), which this run does not have.

Top t34
-------

On the slice's early views, beside the slice's routing:

- tree stage: slice pins 301.8 to 311.1 ps, top registers 478.2 to 547.6
  ps, 25 delay buffers and 2 on the ring clock; setup -4.1 ps at SS (TNS
  -21.8 ps), hold +4.6 ps at FF;
- global route after repair: setup -2.5 ps at SS (TNS -2.8 ps), hold -4.7
  ps at FF, no overflow;
- detailed route clean after seven passes (24734 4567 3494 109 17 1 0).

The ECO read the routed slice's views, at 12 threads. The clock window
(``balance_clock_window``) read the core clock's sinks at 450.1 to 538.7 ps
(88.6 ps; the latest under ``clkbuf_leaf_21_clktree_registers_1_net``,
slices from their pin's arrival and the view's arcs of 164.5 to 217.8 ps)
against its window of 90 ps, and delayed nothing. The late-clock step found
20 endpoints under 15 ps and moved none (mean port register clock 476.4
ps). Design repair added 338 buffers on 208 nets and hold repair 2,154
buffers. As in t33, the global route of the whole reroute dropped the
double spacing of the slice pins' own nets (``clknet_far_141855`` and more,
GRT-0273). The run was stopped there.

Own checks
----------

On this run: ``make reset-xsim-rtl reset-xsim-slice`` passes (RTL slice and
top, c26's slice netlist), and ``make gatesim-negative`` rejects each of
its bad inputs, the unreset request of the four-state check among them
(``llc_req_valid is x``). ``make ci`` at 3ba48a8 passed (exit 0). The flat
checks, the top's netlist runs, the power ratio and the hand-off checks
need t34's final stage and did not run.
