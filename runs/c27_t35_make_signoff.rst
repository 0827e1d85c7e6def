make signoff at af93e30 in run c26's build folder (slice c27, top t35)
=====================================================================

Runs c27 and t35 are one ``make signoff`` at commit af93e30, started at
19:20 UTC in the build folder of c26 and t34 (runs/c26_t34_clean_make_signoff.rst)
with an empty ``HOME``. Each stage reran where the content of its inputs
had changed since c26 and t34 (the flow's checksums), and was kept where it
had not. Every stage ran at 8 threads, the top's ECO and final stage at 12.

- Slice: synthesis, floorplan, grid and placement kept (c26's). The tree
  stage reran, since ``scripts/clock_insertion.tcl`` had changed (3ba48a8),
  and wrote a database of the same content as c26's, so global and
  detailed route were kept (c26's: route clean after eight passes). The
  ECO and every stage after it reran, since ``flow/eco.tcl`` had changed
  (dbb8bd1).
- Top: synthesis to placement kept (t34's); the tree stage and every stage
  after it reran. The detailed route repeated t34's pass for pass (24734
  4567 3494 109 17 1 0).

The commits between af93e30 and the state that these figures stand for
change only ``signoff/pending`` (below).

Slice c27
---------

- ECO round 1, as in c26: 1,691 new or resized cells, the whole reroute
  clean after nine passes; setup -4.7 ps at SS on
  ``u_request.u_send_gate.u_icg/ENA``.
- ECO round 2, the first run with the partial rounds' 5 ps margin: 21 Vt
  swaps and 2 pin swaps took setup from -4.7 ps to +8.1 ps, 10 hold
  buffers (hold +2.0 ps to +10.0 ps); the partial route stopped on
  DRT-1231 and its retry routed clean after six passes.
- Clock slew stage: worst register clock pin 59.4 ps at SS, 8 pins over
  55 ps on one leaf, split (15 and 15 sinks); route clean after six
  passes; its hold round 6 buffers, clean after six passes.
- Final stage (flow SDC): setup +8.7 ps at SS, hold +10.2 ps at SS and
  +10.5 ps at FF; standard cells 7,832.1 um2.

The slice's sign-off in the run failed on one item only: ``nothing fails
under the pending row pwo_slice:slack: remove the row`` (setup/func/SS read
+0.0087 ns). With that row removed (9b330e1), the whole slice sign-off
again on the same build (``--out build/signoff_runs/pwo_slice_c27b``)::

    SIGNOFF PASS pwo_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

- slack: setup +8.7 ps at SS (``u_queue.list_bank_q[0]_reg`` to
  ``u_queue.g_bank[0].request_slot_q[3]_reg/D``), every mode and corner
  met; hold figure +9.0 ps.
- clocks: clock pin slew at most 49.9 ps at TT, port skew 20.5 ps at SS
  against 58.8 ps.
- ir 0.279% on VSS and 0.411% on VDD (0.5%), power 33.59 mW at TT,
  mutants 28 of 30 and 18 of 20 control, record within 2% of
  runs/signoff.csv; drc, lvs, routing, electrical, gatesim, equiv and
  bench pass.

Top t35
-------

On the slice's early views, beside the slice's stages:

- tree stage and global route as t34's (global route after repair: setup
  -2.5 ps at SS, hold -4.7 ps at FF, no overflow); detailed route clean
  after seven passes.

The ECO read c27's routed slice views, at 12 threads.

- Round 1: the clock window read the core clock's sinks at 450.1 to 538.7
  ps (88.6 ps) against 90 ps and delayed nothing; the late-clock step
  moved no register (20 endpoints under 15 ps). Design repair added 338
  buffers on 208 nets, hold repair 2,154 buffers (61 removed again by the
  bypass step). The whole reroute's global route dropped the double
  spacing of the eight slice pin nets (``clknet_far_141855`` and seven
  more, GRT-0273), as in t33 and t34; the detailed route was clean after
  eight passes (25791 5158 3765 196 39 5 5 0). Setup -8.6 ps at SS after
  it (TNS -9.2 ps), hold +0.3 ps at FF.
- Round 2: 12 cells resized and 4 pin swaps took setup to +15.1 ps, 5 hold
  buffers; the partial route stopped on DRT-1231 at
  ``u_allocator.bus0_write[605]_reg`` and its retry routed clean after six
  passes.
- Clock slew stage: worst register clock pin 49.2 ps at SS, nothing to
  split.
- Final stage (flow SDC): setup +8.1 ps at SS, hold +38.7 ps at SS and
  +3.2 ps at FF; standard cells 9,026.9 um2.

The run's own sign-off of the top was stopped two minutes in, so that the
machine ran one top sign-off, not two: the top's pending row for the
record check had to go for a ``--record`` run in any case.

Sign-offs after the run
-----------------------

All on the run's build folder, from a checkout whose files equal the
commit named:

- slice at 9b330e1 (``--out build/signoff_runs/pwo_slice_c27b``): SIGNOFF
  PASS, 29 passed (figures above).
- top at a98dc37's files with the record row removed, ``signoff run
  signoff/tain_pwo.toml --record`` (``--out
  build/signoff_runs/tain_pwo_record``)::

      SIGNOFF FAIL tain_pwo (not signed off): 28 passed; failed: levels;
      not applicable: frozen, antenna, rebuilt, faults, record

  levels: ``build/signoff_runs/pwo_slice/report.json says FAIL``, the
  report of the run's own slice sign-off. Every other check passed: setup
  +7.1 ps at SS (``rp1_addr[28]`` into ``u_port1.second_home[1]_reg``),
  hold +2.1 ps at FF (``rp1_data[63]`` into
  ``u_port1.slot1_write[185]_reg``), every mode and corner met; port skew
  33.7 ps at SS; clock pin slew at most 34.4 ps at TT; worst slew 286 ps at
  SS; drop 1.186% on VSS and 1.117% on VDD (1.9%); 324.9 mW at TT; mutants
  30 of 30 and 17 of 20 control (survivors 99, 105, 109); drc, lvs,
  routing, gatesim, equiv, crossings, grid, macros and goals. The recorded
  figures it wrote are in runs/signoff.csv (a98dc37).
- slice at a98dc37 (``--out build/signoff_runs/pwo_slice``, the folder that
  the top's levels check reads): SIGNOFF PASS, 29 passed.
- top at a98dc37 (``--out build/signoff_runs/tain_pwo``), on that slice
  report::

      SIGNOFF PASS tain_pwo: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults

  with the figures of the ``--record`` run (record within 2% of them).

The pending rows insertion_skew, flat_timing and reset_xsim, whose own
checks pass in this run, were removed after these sign-offs; they name
none of the command's checks.

Own checks
----------

From the run's log:

- ``make targets``: flat clock insertion 544.4 ps to the latest of 96,690
  sinks (590 ps), **skew 72.5 ps** (100 ps); top registers 471.9 to 544.4
  ps (spread 72.5, budget 90), slice clock pins 289.5 to 298.8 ps (9.4,
  budget 20), each slice's sinks 182.8 to 225.3 ps after the first cell
  (41.9, budget 55). t33 on c25 read 582.4 and 138.4 ps.
- flat timing, both netlists with their extractions: slow func setup
  +8.7 ps and hold +19.0 ps, fast func hold +5.3 ps, shift and capture met
  at both corners.
- SLVT share 2.5% (slice) and 1.0% (top); the slice's floorplan check
  56.8% and 1.407:1.
- ``make reset-xsim``: RTL at both levels, c27's and t35's netlists pass,
  control outputs known from cycle 3 (slice) and 6 (top); its negative
  cases are rejected.
- ``make scan-shift``: slice 8 chains in 3,034 cycles, top 8 chains in
  24,484 cycles; its negative cases are rejected.
- ``make power-ratio``: idle 8.8% and quarter load 34.9% of the sustained
  run's 130.5 mW of standard cells (15% and 40%); fails on 2 of 224 clock
  gates open in idle, ``u_port0.u_slot0_gate`` and
  ``u_port1.u_slot0_gate`` (row power_ratio). ``make power-reports``
  passes its checks; its excerpt, written again by
  ``scripts/power_ratio/report.py`` with this run's name, is
  doc/reports/power_reports.rst.
- ``make handoff-check`` passes: the handed-off slice LEF and Liberty are
  the views that the top's ECO read, and flat timing on the handed-off
  netlists and SPEF gives the same slacks as on the build's own in every
  mode and corner.
- ``make ir-map``, on the sign-off folders of both levels at a98dc37: the
  two levels' worst drops add to 1.528% on VDD and 1.465% on VSS at full
  load, 1.910% and 1.831% at 1.25 times full load (3%); the maps and
  doc/reports/ir_map.txt are from this run.

The run's ``make signoff`` ended with exit 1: the slice's own sign-off
(stale row), the top's stopped sign-off (status 143), and ``make
power-ratio`` among the own checks (row power_ratio); every other own
check passed, each negative case among them.
