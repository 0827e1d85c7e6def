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

The home slice of run c27, after the ECO's rounds and the clock slew stage
with no router violation, as drawn by the final stage (`reports/route.png`,
scaled down; power nets hidden).

![Routed top level](doc/images/tain_pwo_routed.png)

The top level of run t35 on eight copies of that slice, after its ECO's two
rounds with no router violation, as drawn by the final stage
(`reports/route.png`, scaled down); the spine's routing fills the band
between the two rows of slices.

![Placed top level](doc/images/tain_pwo_placed.png)

The top level of run t35 after placement (the placement of t34, which
t35 kept), as drawn by the placement stage
(`reports/place.png`, scaled down): the root-port registers fill the spine's
west end and the broadcast stage is the dense column at its centre, over the
channel between slices 1 and 2.

## Targets and results

The layout figures come from slice run c27 and top run t35
(runs/c27_t35_make_signoff.rst): one `make signoff` at commit af93e30 with
an empty `HOME`, in the build folder of the clean run c26/t34
(runs/c26_t34_clean_make_signoff.rst), so that each stage reran where the
content of its inputs had changed and was kept where it had not (the
slice's global and detailed route, and the top's synthesis to placement,
are c26's and t34's). Its two sign-offs failed only on pending rows
that the results had made stale (the slice's slack row; the top's record
row, and its levels check, which reads the slice's report). On the same
build, with those rows removed: the slice's sign-off is **SIGNOFF PASS**
at 9b330e1 and at a98dc37; the top's `signoff run --record` renewed its
recorded figures (a98dc37) and failed on levels alone, as it read the
slice report of the run's own slice sign-off; the top's sign-off at
a98dc37, on the slice's passing report, is **SIGNOFF PASS**. The pending
rows of own checks that now pass (insertion_skew, flat_timing and
reset_xsim) were removed after these sign-offs; they name none of the
command's checks.

The function rows come from `make ci` at c7b14b4 and the bench runs that
they name; `make ci` passed again at 3ba48a8, and CI at af93e30. The runs in
[runs/runs.csv](runs/runs.csv) each have a record in `runs/` and name their
commit.

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 with grants within 104 cycles | 1,997 at 104 cycles on the bench's default seed and 1,992 to 1,998 on seeds 1 to 20; at 108 the default seed gives 1,989; at 48 cycles with WINDOW_DEPTH 128, 1,997 (default seed) and 1,991 to 1,998 (seeds 1 to 10) | bench `sustained`, c5b7abb (the 128 figures at 04b2a1d); sign-off's bench at c7b14b4 reads 1,997 |
| bench runs | 12 pass | 12 pass with the default seeds; each planted fault is caught by its run (`tests/cases/tb_revision_faults.sh`, `tests/cases/tb_mutant_faults.sh`); at a window depth of 128, `wrap`, `sustained` and `burst` pass and each fails with the slices held at 256 (`tests/cases/tb_window_depth.sh`) | `make ci`, c7b14b4 |
| mutants caught, all modules / control | 85% / 70% | top 100% (30 of 30) / 85% (17 of 20), survivors 99, 105 and 109; 99 and 109 fail the root clock gate probe, which runs outside sign-off (see Status). Slice's own draw passes both groups, 28 of 30 and 18 of 20 | `make ci`, c7b14b4; t35's sign-off (the same survivors); slice draw in c27's sign-off (survivors 22, 25, 90 and 98) |
| coverage, lines / branches | 90% / 90% | top 99.1% / 98.4%, slice 99.2% / 98.3% | `make ci`, c7b14b4 |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 41,084 | c26's synthesis, which c27 kept |
| slice utilization at floorplan, aspect | 54%, 1.4:1 | 56.8% (the floorplan check allows 51 to 57%) | `make ci`, c7b14b4 |
| slice routing | no router violations | route clean after eight passes (c26's, which c27 kept); the ECO's whole reroute clean after nine; its second round's partial route clean on its retry; the clock slew stage's route and its hold round's clean after six each; sign-off's routing and drc checks pass | c27 |
| slice timing, extracted, with ECO | setup and hold met | final stage (flow SDC): setup +8.7 ps at SS, hold +10.2 ps at SS and +10.5 ps at FF. Sign-off: setup +8.7 ps at SS, every mode and corner met, hold +9.0 ps; clock pin slew at most 49.9 ps at TT, port skew 20.5 ps at SS | c27 |
| slice drop | 0.5% | 0.279% on VSS, 0.411% on VDD | c27 sign-off |
| slice power | (recorded) | 33.59 mW at TT on the sustained run (SRAMs as estimates) | c27 sign-off |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass; frozen, antenna, rebuilt, levels and faults not applicable (the run's own sign-off failed only on its stale slack row, removed in 9b330e1) | c27, sign-off at 9b330e1 and again at a98dc37 |
| die area | slice at most 21,300 um2, top at most 272,000 um2 | slice 21,275 um2, top 266,350 um2 (sign-off's goals) | c27 and t35 |
| channels between slices | at most 12 um | 11.664 um | `make channels`, t35 |
| SLVT share | at most 32% per level | slice 2.5% (1,156 of 45,779 cells), top 1.0% (438 of 44,878) | `make slvt-share`, c27 and t35 |
| top timing at global route (estimate) | setup and hold met | setup -2.5 ps at SS after repair (TNS -2.8 ps), hold -4.7 ps at FF, left to the ECO's hold repair; no overflow | t35 (the same reports as t34) |
| top routing | no router violations | route clean after seven passes; the ECO's whole reroute clean after eight, its second round's partial route clean on its retry; sign-off's routing and drc checks pass (0 violations, 0 opens) | t35 |
| top timing, extracted, with ECO | setup and hold met | final stage (flow SDC): setup +8.1 ps at SS, hold +38.7 ps at SS and +3.2 ps at FF. Sign-off: setup +7.1 ps at SS (`rp1_addr[28]` into `u_port1.second_home[1]_reg`), hold +2.1 ps at FF (`rp1_data[63]` into `u_port1.slot1_write[185]_reg`), every mode and corner met | t35 |
| top clocks | port skew 58.8 ps, clock pin slew 60 ps at TT | port skew 33.7 ps at SS (2,848 port registers), clock pin slew at most 34.4 ps at TT | t35 sign-off |
| top electrical | slew 320 ps, fanout 32 | worst slew 286 ps at SS, fanout 32, no pin over | t35 sign-off |
| top drop | 1.9% | 1.186% on VSS and 1.117% on VDD, worst under slices 3 and 7 | t35 sign-off |
| top power | (recorded) | 324.9 mW at TT on the sustained run (SRAMs as estimates) | t35 sign-off |
| flat timing, both levels | setup and hold met | slow func setup +8.7 ps and hold +19.0 ps, fast func hold +5.3 ps; shift and capture met at both corners (with the top SDC's proven cut into slice scan inputs 0 to 6) | `make flat-timing`, t35 on c27 |
| clock insertion and skew, flat | 590 ps, 100 ps | insertion 544.4 ps to the latest of 96,690 sinks, **skew 72.5 ps**; top registers 471.9 to 544.4 ps (spread 72.5, budget 90), slice clock pins 289.5 to 298.8 ps (9.4, budget 20), each slice's sinks 182.8 to 225.3 ps after its first cell (41.9, budget 55) | `make clock-insertion`, t35 on c27 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks pass (slack, clocks, electrical, drc, lvs, routing, ir, power, gatesim, mutants, equiv, crossings, levels, record and goals among them); frozen, antenna, rebuilt and faults not applicable | t35, sign-off at a98dc37 on the slice's passing report |
| four-state reset | no control output unknown | RTL (slice and top), slice netlist and top netlist pass, control outputs known from cycle 3 (slice) and 6 (top). The negative cases are rejected (`llc_req_valid is x`, missing netlist) | `make reset-xsim gatesim-negative`, t35 on c27 |
| scan shift | every chain flushes | slice passes (8 chains, 3,034 cycles); top through the slices in a snake (8 chains, 24,484 cycles) | `make scan-shift`, t35 and c27 |
| idle and quarter-load power | 15% and 40% of full load | idle 8.8%, quarter 34.9% of the sustained run's standard-cell power (130.5 mW; SRAMs 50.4 mW as an estimate), flat gate level with extracted parasitics (doc/reports/power_reports.rst); `make power-ratio` fails on 2 of 224 clock gates open in idle, the ports' slot 0 gates (`u_port0.u_slot0_gate`) | `make power-ratio` and `make power-reports`, t35 on c27 |

## Status

Closed: the interface contract, the specification and review table, the
protocol models (`make model`), the reference model, the RTL of both levels,
the self-checking bench with twelve runs, coverage and mutants in CI,
constraints by level and mode, and our own checks, each seen to fail on a bad
input: flat timing, insertion and skew by level, SLVT share, slice shape,
channels, scan shift, four-state reset, the power ratios, the three-load
power reports, the drop maps, the hand-off read-back, the floorplan check
with the slice's pin plan, and the root clock gate probe. The ring register
map in the interface is checked register by register at every node by the
bench's ring runs. The hand-off views of both levels are written by `make`.

The design's mends are each named in their commits and in the design review
(rows F1 to F4 and P22 to P33): a recall's answer does not wait for another
write's request credit, the window depth is one setting of the whole unit,
register clock pins are held to 60 ps of slew at TT by a clock slew stage
after the ECO at both levels, and a capture mode times `scan_en` into every
scan flop and clock gate. Each design fault has a bench test that fails
before its mend (`tests/cases/tb_revision_faults.sh` and
`tests/cases/tb_window_depth.sh`). The four-state reset check reads the
recall unit again: it passes on the RTL at both levels and on the netlists
of c27 and t35, and with the recall unit of 5f6a840 its RTL run stops on
the same syntax error as before. The flat clock skew is 72.5 ps on t35
with c27 (100 ps). Every ECO of these
layouts is a stage of `make`. One metal-change script stays outside the
build and CI, for slices that this layout no longer uses:
`flow/regfile_via_eco.tcl` rewrites the register file's bar vias on a
routed slice of run c12 or earlier, and runs at 747076f (run t19).

Open, with the next step for each:
- Thin margins at the top: hold +2.1 ps at FF at sign-off, from the
  root-port data input `rp1_data[63]` into `u_port1.slot1_write[185]_reg`,
  and flat fast func hold +5.3 ps. Both meet; neither has margin for a
  change of extraction or corner.
- The ECO's whole reroute at the top still drops the double spacing of the
  eight slice clock pin nets (GRT-0273, `clknet_far_141855` and seven
  more), as in t33 and t34. The flat check reads the slice pins within
  9.4 ps of each other on t35, so the skew is met with it; where the
  global router found the overflow that made it drop the rule has not
  been read.
- Power: the ports' slot 0 clock gates stay open in idle, because their
  enable follows the port's ready, so `make power-ratio` fails on 2 of 224
  gates although idle (8.8%) and quarter load (34.9%) are inside their
  limits (t35; row power_ratio). Next: gate those registers on the port's
  valid, as an RTL change with that report as its reason.
- Surviving control mutant at the top: 105 (the next pending recall is
  picked one cycle later, so returned writes ask again a cycle later). The
  interface gives no time for a returned write's new request, so no test
  has a bound to hold it to. 99 (a slice's own root gate terms stuck at 1)
  and 109 (the write-back's busy inverted) survive sign-off's draw, since
  its bench may not reach inside the design, and fail the root clock gate
  probe (`tb/pwo_tb_gate_probe.sv`), which `tests/cases/tb_mutant_faults.sh`
  binds into the slices on RTL only. In the slice's own draw on c27, 22
  and 25 (all modules) and 90 and 98 (control) survive, as on c25 and
  c26, with no better test yet.
- `backpressure` with `+seed=2` fails the bench's own check that its
  tag-reuse phase happened (no write of slice 5 waited for the tag of the
  write 512 before it): the seed does not build the case. The default seed
  passes, and the phase has not been made independent of the seed.
- One branch of the recall stash, a stashed recall whose write is released
  while it waits, is not reached by the bench.
- The interface's grant bound is 104 cycles, at which the default seed and
  seeds 1 to 20 give 1,992 to 1,998 writes per 1,000 cycles. At 108 cycles
  the default seed gives 1,989, and at 120 cycles, where a far slice's round
  trip reaches about 128, the unit gives 1,938 to 1,961.
- Known bench weaknesses: one-cycle shifts inside the interface's bounds
  are not visible at the ports; the `wrap` check for the second-block
  fault assumes the same write-back timing in every slice; and the lone-write
  phase of `wrap` has not been seen failing on its own.

signoff/pending lists every check that the last whole run failed, with its
figure.

Static drop is judged by the command against the locked shares. The plan's
limit is 3% per rail at 1.25 times full load, where full load is the
sustained run, so 3 / 1.25 = 2.4% at the sustained run's power. The two
levels' drops add, and the share is 1.9% for the top and 0.5% for the slice.
The top's supplies are fed at its bumps, on a 50 um pitch with VDD and VSS
alternating, as feed points on the M9 straps under each pad
(signoff/tain_pwo_bumps.toml, generated by `make bumps`). `make ir-map`
draws each rail of each level (doc/images/ir/, with
doc/reports/ir_map.txt, both from the sign-offs of c27 and t35 at
a98dc37: 1.910% on VDD and 1.831% on VSS at 1.25 times full load, against
3%).

## Using it

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Icarus Verilog and Verilator, KLayout, GNU
make, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` also needs Debian's `rumur`, and `make ir-map`
needs matplotlib from PyPI (`python3 -m pip install matplotlib`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, a bench on planted faults, early constraint checks, slice placed and held to its floorplan targets |
| `make` | both levels to GDS and the hand-off views in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under each corner's name, SDC by mode) |
| `make handoff-check` | reads the hand-off back: the slice's LEF and Liberty must be those that the top's ECO read, and flat timing runs on the handed-off netlists and SPEF |
| `make signoff` | `make`, `signoff run` at both levels and every own check; the top's stages from floorplan to detailed route run on the slice's early views (from its tree stage, `build/pwo_slice/early`) beside the slice's routing, and its ECO and final stage on the routed slice's views, after a check that both LEFs are the same file; the slice's run starts once the slice is built, beside the top's ECO, and the top's run beside the own checks (`SIGNOFF_JOBS`, 3 by default); the drop maps come last. Each run's exit status is judged at the end. `TOP_PLACE_VIEWS=final` places the top on the routed slice's views instead |
| `make signoff-preflight` | the first step of `make signoff`: fails at once if a tool or Python module that the run needs is missing |
| `make targets`, `make scan-shift`, `make reset-xsim`, `make power-ratio`, `make scan-input-proof` | our own checks; `targets-negative`, `gatesim-negative`, `power-negative` and `scan-input-proof-negative` run them on bad inputs |
| `make power-reports`, `make ir-map` | power of the full, quarter and idle loads in `build/power_reports`, and drop maps of both levels from the sign-off runs in `build/ir_map` (the integration notes, section Power); `power-reports-negative` and `ir-map-negative` run them on bad inputs |
| `make model` | both Murphi models and their fault runs |

Documents are in `doc/`: the plan (specification), the interface, the models,
the constraints, the design review, the integration notes and verification.
