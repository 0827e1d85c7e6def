# Tain-PWO

Tain-PWO is the posted-write ordering unit behind one dual-port PCIe root
complex. It stamps the writes of two Gen5 x16 root ports with sequence numbers
in arrival order, sends each to one of eight home slices by a hash of its line
address, gets ownership of the line from that slice's LLC home agent, and
releases the writes in sequence order, so that every write is strongly
ordered. Each slice writes its released lines to its LLC bank with SEC-DED
correction. The design is two levels in ASAP7 at 850 MHz: the top level
`tain_pwo` (allocator, release sequencer, spine) and the home slice
`pwo_slice`, hardened once and placed eight times.

![Routed home slice](doc/images/pwo_slice_routed.png)

The home slice of run c12, routed with no router violation and repaired by
the ECO stage (see Status). Nothing is signed off.

![Routed top level](doc/images/tain_pwo_routed.png)

The top level of run t19 on eight copies of that slice, without ECO.

![Placed top level of run t21](doc/images/tain_pwo_placed.png)

The top level of run t21 after placement, on the revised RTL, as drawn by the
placement stage (`reports/place.png`, scaled down): the root-port registers
fill the spine's west end and the broadcast stage is the dense column at its
centre, over the channel between slices 1 and 2.

## Targets and results

The design went through a revision after its first full pass, in which five
misses came from its structure: a broadcast stage at the spine's centre for
the far slices, a pointer copy for each spine leg, a reset register for each
slice, clock gates by unit inside the slice, the window index freed at the
header read, a fixed slice pin plan, and clock trees built to a budget with
floors as well as ceilings (the plan, sections Broadcast stage, Clock tree
budget and Slice pin plan; design review rows T1 to T5 and P1 to P7). The
revised RTL and scripts are at commit 9850c38 and later.

No whole run has been made on the revision yet. Slice run c16 took it from
synthesis into detailed route (runs/c16_slice_revision.rst), and top runs
t21 and t21b took the top to global route on c16's tree-stage views
(runs/t21_top_broadcast_stage.rst): no overflow, setup -2.6 ps at SS after
repair, the broadcast into the far slices at +188.4 ps and the pointer at
+48.7 ps, where t19 missed by 157.5 and 66.0 ps. Those figures rest on
global-route parasitics and an abstract from a tree stage, so they are
estimates.

The table's figures therefore still come from the last whole runs of the
first pass, top run t19 on slice c12b, unless a row names another run; those
ran on the RTL and scripts of 3ca6eb0 and 747076f, before the revision. The
runs in [runs/runs.csv](runs/runs.csv) each have a record in `runs/` and name
their commit. Runs c13b, c13c and t20 lost their outputs with their machine,
and no table figure comes from them.

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 | 1,996 at a 112-cycle grant bound on the revised RTL (the bench's default seed); seeds 1 to 10 give 1,981 to 1,997 at 112 (seeds 1 and 10 under 1,990), 1,994 to 1,998 at 108, and 1,938 to 1,961 at 120 | bench `sustained`, 9b9ea3d; the interface, section Throughput and latency |
| bench runs | 12 pass | 12 pass with the default seeds, 8.0 s of simulation; each planted fault is caught by its run, among them three ring node faults and the changes of the three mutants that the current bench newly catches (`tests/cases/tb_revision_faults.sh`, `tests/cases/tb_mutant_faults.sh`) | `make function`, 4308126 (30 min on four cores) |
| mutants caught, all modules / control | 85% / 70% | top 100% (30 of 30) / 90% (18 of 20), survivors 98 and 106, which only keep a slice's root gate open; slice 96.7% (29 of 30) / 95% (19 of 20), survivors 21 (equivalent) and 90 (a return one cycle later); on the bench of eff6973 top 17 of 20 control and slice 27 of 30 | `--only mutants` at both levels, 4308126 (doc/verification.rst, section Mutants of the current draw) |
| coverage, lines / branches | 90% / 90% | top 99.4% / 98.3%, slice 99.5% / 98.2% | `make function`, 4308126 |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 39,639 (11,095 flops, 26 clock gates); 45,140 after the global-route stage | c16 |
| slice utilization at floorplan, aspect | 54%, 1.4:1 | 55.8% (standard cells without taps and fill, with the SRAMs, over the core), 59.3% after the global-route stage; 1.407:1 | `make floorplan-check`, c16 |
| channels between slices | at most 12 um | 11.664 um | `make channels`, t19 |
| slice routing | no router violations | none after eight passes and after the ECO's reroute (c12); c13's route clean after ten passes, its ECO's reroute left 814 | c12, c13 |
| slice timing, extracted, with ECO | setup and hold met | setup -3.0 ps at SS on 1 endpoint (the root clock gate's enable); hold met in both modes at every corner | c12b sign-off |
| slice drop | 0.5% | 0.276% on VSS, 0.349% on VDD (c12: 0.255% and 0.332%, before the vias lost a row of cuts) | c12b sign-off |
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack (-3.0 ps) and clocks (79.3 ps at `scan_lockup_7`) open | c12b |
| SLVT share | at most 32% per level | slice 1.1% (466 of 43,583 cells); top 1.2% (506 of 41,836) | `make slvt-share`, c12b and t19 |
| clock insertion and skew, flat | 590 ps, 100 ps | insertion 701.4 ps to the latest of 93,091 sinks, skew 170.9 ps; slice pins 299.2 to 322.8 ps, inside the slices 272.8 to 332.2 ps, top registers 530.5 to 701.4 ps (t18: 724.5 and 150.5 ps) | `make clock-insertion`, t19 and c12b |
| top timing at global route, revised RTL (estimate) | setup and hold met | setup -2.6 ps at SS (3 endpoints, root-port address inputs into the home hash), broadcast into slices 2, 3, 6, 7 +188.4 ps, pointer +48.7 ps; hold +13.5 ps at SS and -2.0 ps at FF; no overflow; 2,368 hold buffers (t19: 5,578) | t21b, on c16's tree-stage views |
| die area | slice at most 21,300 um2, top at most 272,000 um2 | slice 172.8 x 123.12 um (21,275 um2), top 770.7 x 345.6 um (266,349 um2), by the floorplan scripts; not yet judged by a sign-off run | `flow/slice_floorplan.tcl`, `flow/top_floorplan.tcl` |
| top routing | no router violations | none after seven passes | t19 |
| top timing, extracted, no ECO | setup and hold met | setup -157.5 ps at SS (576 endpoints, led by the broadcast registers into slices 3 and 7, then the root-port address inputs into `u_port*.first_home`); output setup met; hold -9.7 ps at FF (12 endpoints, slot registers into the bus registers) | t19 sign-off |
| top drop | 1.9% | 0.767% on VSS and 0.850% on VDD (t18: 1.26% and 1.18%) | t19 sign-off |
| flat timing, both levels | setup and hold met | slow func setup -200.4 ps (4,915 endpoints, led by the ring reset into slice 7's synchronizer and the broadcast into slice 7's queue), fast func hold -9.7 ps (39), fast shift hold -19.7 ps (95); slow hold met in both modes (t18: -254.5 ps, 3,226; -17.7 ps; -18.4 ps) | `make flat-timing`, t19 and c12b |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, recorded: 23 checks pass, drop, structure, lvs and clock slew among them; drc failed only on its pending row, now removed, with no M4.W.3 marker; routing's rule check was killed for memory in that run and passed alone (6 of 6); open: slack, clocks (port skew 60.6 ps against 58.8 ps), electrical and levels | t19 |
| idle and quarter-load power | 15% and 40% of full load | idle 5.6% (8.37 of 148.98 mW of standard cells), quarter 46.0% (68.57 mW), flat gate level with extracted parasitics | `make power-ratio`, t17 |
| four-state reset | no control output unknown | RTL of ab4b17d and the top netlist of t19 with eight c12 slices pass (Icarus, known from cycle 6); the slice netlist is c12's, which passed before | `make reset-xsim` |
| scan shift | every chain flushes | slice passes on c12's netlist (8 chains, 2,966 cycles, Icarus); top on t19's, through the slices in a snake (8 chains, 23,572 cycles, Verilator) | `make scan-shift` |

## Status

Closed: the interface contract, the specification and review table, the
protocol models (`make model`), the reference model, the RTL of both levels
with the revision after the first full pass, the self-checking bench with
twelve runs and its checks for the revision, coverage and mutants in CI,
constraints by level and mode, and our own checks, each seen to fail on a bad
input: flat timing, insertion and skew (now by level, against floors and
ceilings), SLVT share, slice shape, channels, scan shift, four-state reset,
the power ratios, and the floorplan check with the slice's pin plan. Both
levels routed clean and streamed to GDS in the first pass (c12b, t19). The
slice's pins now come from a fixed plan, so two placements give the same
abstract (runs/c14_slice_pin_plan.rst).

The revision's RTL changes are named in their commits with the finding
behind each: the broadcast stage, the pointer copies and the reset registers
at the top (fe4196e), and the slice's early index free and clock gates by
unit (bda9174), with the bench's checks for them (d36cf17).

Open, with the next step for each:
- No whole run on the revision. Slice run c16's detailed route stalled near
  400 violations on M4 and M5, because the tree's trunk rule of twice the
  width is not a legal wire width in the kit; without it the same global
  route came down to 3 violations in six passes (c16x), and the rule now
  widens only the spacing (afadaaf and the commit before it). Next: the slice again from its
  tree stage through route, ECO and whole sign-off, then the top on that
  slice's routed views through its ECO and sign-off, and `make signoff` from
  a clean checkout.
- Top setup -2.6 ps at global route (t21b) on the root-port address inputs
  into the home hash; the broadcast and pointer have 188.4 and 48.7 ps. Not
  routed in detail; the top's ECO stage has still never run on a routed top
  (slew 0.427 ns on 54 pins, hold -9.7 ps at FF and port skew 60.6 ps
  against 58.8 ps at t19).
- Clock trees against their budget. The slice's sinks sit 238.2 to 290.6 ps
  after its pin (c16, tree stage, band 190 to 240), 49 ps of it the wire from
  the pin to the root buffers; the best of fifteen tree attempts on c16's
  placement reached 203.3 to 246.2 ps, with a few registers placed far from
  their gate's group over the ceiling (runs/c17_slice_tree_from_pin.rst,
  script unchanged). The top's slice pins read 280.9 to 284.2 ps and its
  registers 478.6 to 562.8 ps on t22's global route (bands 260 to 280 and
  450 to 530; runs/t22_top_tree_bands.rst). Flat insertion and skew were last
  measured at t19 (701.4 and 170.9 ps).
- The grant bound of 112 cycles holds on the bench's default seed (1,996)
  but not on every seed (1,981 and 1,987 of ten), and the unit gives 1,938 to
  1,961 at 120 cycles, where a far slice's round trip reaches about 128.
- Quarter-load power 46.0% at t17 against 40%, before the slice's clock
  gates by unit; not measured on the revision, which needs a routed top. On
  the revision's synthesis netlists, with no tree and no wires, the power
  reports read quarter load at 35.7% and idle at 8.0%, and the ports' slot 0
  gates clock in idle (runs/w1_power_on_synthesis.rst). Next: `make
  power-reports` and `make ir-map` on the closing run of both levels.
- Slice shift-mode output hold at `ring_out[7]` (-6.0 ps at c13c) now has
  its budget in the flow SDC; its repair is not yet shown on a routed slice.
- Sign-off's levels check at the top stays open while the slice's own run is
  open.
- Surviving mutants: at the top 98 and 106, which only keep a slice's root
  gate open; in the slice's own draw 21, which is equivalent, and 90, which
  sends every return one cycle later within the interface's bounds.
- Known bench weaknesses: a CTRL write is dropped if a ring reset reaches
  the node one edge after its status byte has passed with its ack; one-cycle
  shifts inside the interface's bounds are not visible at the ports; the
  `wrap` check for slice mutant 22 assumes the same write-back timing in
  every slice; and the lone-write phase of `wrap` has not been seen failing
  on its own, since the gate fault stops `wrap` earlier.

signoff/pending lists every check that the last whole runs failed, with its
figure.

Static drop is judged by the command against the locked shares. The plan's
limit is 3% per rail at 1.25 times full load, where full load is the
sustained run, so 3 / 1.25 = 2.4% at the sustained run's power. The two levels'
drops add, and the share is 1.9% for the top and 0.5% for the slice. The top's
supplies are fed at its bumps, on a 50 um pitch with VDD and VSS alternating,
as feed points on the M9 straps under each pad (signoff/tain_pwo_bumps.toml,
generated by `make bumps`). The slice's whole run (c12b) read 0.276% on VSS
and 0.349% on VDD against its 0.5%, worst at the check-bit register file;
the top's (t19) read 0.767% on VSS and 0.850% on VDD (t18: 1.26% and 1.18%) against its 1.9%.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Icarus Verilog and Verilator, KLayout, GNU
make, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` also needs Debian's `rumur`, and `make ir-map`
needs matplotlib from PyPI (`python3 -m pip install matplotlib`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, a bench on planted faults, early constraint checks, slice placed and held to its floorplan targets |
| `make` | both levels to GDS and the hand-off views in `build/handoff` |
| `make signoff` | `make`, then `signoff run` at both levels and every own check |
| `make targets`, `make scan-shift`, `make reset-xsim`, `make power-ratio` | our own checks; `targets-negative`, `gatesim-negative` and `power-negative` run them on bad inputs |
| `make power-reports`, `make ir-map` | power of the full, quarter and idle loads in `build/power_reports`, and drop maps of both levels from the sign-off runs in `build/ir_map` (the integration notes, section Power); `power-reports-negative` and `ir-map-negative` run them on bad inputs |
| `make model` | both Murphi models and their fault runs |

Documents are in `doc/`: the plan (specification), the interface, the models,
the constraints, the design review, the integration notes and verification.
