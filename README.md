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

The home slice of run c20 on the revised RTL, after the ECO's two rounds
with no router violation, as drawn by the final stage (`reports/route.png`,
scaled down; power nets hidden).

![Routed top level](doc/images/tain_pwo_routed.png)

The top level of run t25 on eight copies of that slice, after its ECO's two
rounds with no router violation, as drawn by the final stage
(`reports/route.png`, scaled down); the spine's routing fills the band
between the two rows of slices.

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

Runs c19 (slice) and t23 (top) are the first to take the revision past
global route. Both started from a clean build folder at commit 943acfd and
routed in detail with no violation: the slice in nine passes, now that its
clock trunks widen only their spacing (runs/c19_slice_whole_run.rst), and
the top in eight, on the slice's tree-stage views, since the pin plan keeps
the slice's pins the same from every stage (runs/t23_top_whole_run.rst).
Their ECO stages then needed three changes to the ECO script, each named in
its commit: a retry after DRT-1231, a whole reroute for the slice, and the
top's placement group removed before legalization. The slice's ECO now
finishes (c19c); the top's partial route then still stalled, so t23d was
measured without its ECO. Both ECOs now finish (c20, t25). What each figure
below rests on is in the Status section.

The latest runs are slice c20 (tree leaves capped at 32 pins, and an ECO
in two rounds whose second round now routes clean, at commit 0692b7b;
runs/c20_slice_eco_rounds.rst), and top t25 and t26 on c20's final views
(runs/t25_top_eco_on_c20.rst). t25 took t24's routed top through both ECO
rounds, the final stage, GDS and the top's first whole sign-off on the
revision (scripts of 0692b7b): SIGNOFF FAIL, with setup -27.9 ps open on 21
bus registers and three checks failing only on pending rows that nothing
failed under any more. The cause of the setup miss was in the flow SDC
(design review row P14), fixed in 31a9085, and t26 runs the ECO again on
t24's routed database with it (scripts of 8245577). The slice rows of the
table come from c20's whole sign-off, the top rows from t25's whole
sign-off and own checks unless a row names another run, and the function
rows from `make function`. The runs in [runs/runs.csv](runs/runs.csv) each
have a record in `runs/` and name their commit. Runs c13b, c13c and t20
lost their outputs with their machine, and no table figure comes from them.

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 | 1,996 at a 112-cycle grant bound on the revised RTL (the bench's default seed); seeds 1 to 10 give 1,981 to 1,997 at 112 (seeds 1 and 10 under 1,990), 1,994 to 1,998 at 108, and 1,938 to 1,961 at 120 | bench `sustained`, 9b9ea3d; the interface, section Throughput and latency |
| bench runs | 12 pass | 12 pass with the default seeds, 8.0 s of simulation; each planted fault is caught by its run, among them three ring node faults and the changes of the three mutants that the current bench newly catches (`tests/cases/tb_revision_faults.sh`, `tests/cases/tb_mutant_faults.sh`) | `make function`, 4308126 (30 min on four cores) |
| mutants caught, all modules / control | 85% / 70% | top 100% (30 of 30) / 90% (18 of 20), survivors 98 and 106, which only keep a slice's root gate open; slice 96.7% (29 of 30) / 95% (19 of 20), survivors 21 (equivalent) and 90 (a return one cycle later); on the bench of eff6973 top 17 of 20 control and slice 27 of 30 | `--only mutants` at both levels, 4308126 (doc/verification.rst, section Mutants of the current draw) |
| coverage, lines / branches | 90% / 90% | top 99.4% / 98.3%, slice 99.5% / 98.2% | `make function`, 4308126 |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 39,639 (11,095 flops, 26 clock gates); 45,140 after the global-route stage | c16 |
| slice utilization at floorplan, aspect | 54%, 1.4:1 | 55.8% (standard cells without taps and fill, with the SRAMs, over the core), 59.3% after the global-route stage; 1.407:1 | `make floorplan-check`, c16 |
| channels between slices | at most 12 um | 11.664 um | `make channels`, t23 |
| slice routing | no router violations | none after nine passes, none after the ECO's whole reroute in twelve, and none after its second round's partial route (retried in a session of its own) in six; sign-off's routing check passes | c20 |
| slice timing, extracted, with ECO | setup and hold met | final stage (flow SDC): setup +1.1 ps at SS, hold +10.0 ps at FF; after the first round's whole reroute it had read hold -11.0 ps on 41 endpoints, which the second round's 41 hold buffers repaired. Sign-off: setup +1.2 ps at SS (`bus0_valid` into a queue entry's gate enable), hold +9.9 ps at FF, every mode and corner met | c20 |
| slice drop | 0.5% | 0.279% on VSS, 0.353% on VDD, worst at the check-bit register file | c20 sign-off |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass (drc, lvs, equiv, gatesim, mutants, ir, clocks, electrical, slack, goals among them; frozen, antenna, rebuilt, levels, faults and record not applicable), 680 s. A first run on the same database failed slack and electrical only on their stale pending rows (nothing failed under them: the fanout cap and the second round closed both), and was stopped; the rows were removed | c20 |
| SLVT share | at most 32% per level | slice 2.2% (986 of 44,486 cells); top 1.1% (453 of 41,283) | `make slvt-share`, c19c and t23d (not run on c20 and t25) |
| clock insertion and skew, flat | 590 ps, 100 ps | insertion 535.0 ps to the latest of 94,554 sinks, skew 70.2 ps; every level outside its budget: slice pins 292.1 to 293.5 ps (260 to 280), inside the slices 172.7 to 240.4 ps after the pin (190 to 240), top registers 465.7 to 535.0 ps (450 to 530) | `make clock-insertion`, t25 and c20 |
| top timing at global route, revised RTL (estimate) | setup and hold met | setup -8.1 ps at SS after repair (5 endpoints, root-port address inputs into the home hash), hold -13.4 ps at FF; no overflow | t23, on c19's tree-stage views |
| die area | slice at most 21,300 um2, top at most 272,000 um2 | slice 21,275 um2, top 266,350 um2, both passed by sign-off's goals | c20 and t25 sign-off |
| top routing | no router violations | route clean after seven passes (t24); the ECO's whole reroute clean, and its second round's partial route clean at the first attempt; sign-off's routing and drc checks pass (0 violations) | t24, t25 |
| top timing, extracted, with ECO | setup and hold met | sign-off's slack check (partial run of t26): setup 0.000 ns at SS (met, no margin), hold +11.1 ps at FF, shift met; electrical passes. t25's whole sign-off had read setup -27.9 ps at SS on 21 bus registers, because the flow SDC timed them with no setup uncertainty (design review row P14, fixed in 31a9085) | t26 partial sign-off; t25 |
| top drop | 1.9% | 1.182% on VSS and 1.111% on VDD, worst under slices 3 and 7 (t25); on t23d, added to the slice's drop on the same rail, 1.460% (VSS) and 1.463% (VDD) at full load, 1.825% and 1.828% at 1.25 times, against 3% (`make ir-map`, not run on t25) | t25 sign-off; t23d for the sums |
| flat timing, both levels | setup and hold met | slow func setup -27.9 ps (21 endpoints, TNS -231.1 ps), as sign-off's; hold met in both modes at both corners (fast func +8.4 ps, fast shift +1.8 ps) and the other setups met | `make flat-timing`, t25 and c20 |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on the whole run (51 minutes): 25 checks pass (drc, lvs, equiv, gatesim, mutants, ir, clocks with port skew 30.7 ps against 58.8 ps, routing, power 315.4 mW, goals and levels' slice item among them); slack open on the setup miss above; macros, electrical and levels failed only on pending rows that nothing failed under any more, and the rows are removed | t25 |
| idle and quarter-load power | 15% and 40% of full load | idle 9.5% (11.32 of 119.52 mW of standard cells), quarter 35.8% (42.75 mW), flat gate level with extracted parasitics; `make power-ratio` still fails on the ports' slot 0 gates, open in idle (doc/reports/power_reports.rst) | `make power-reports`, t23d on c19c |
| four-state reset | no control output unknown | RTL of ab4b17d and the top netlist of t19 with eight c12 slices pass (Icarus, known from cycle 6); the slice netlist of c20 passes (control outputs known from cycle 3) | `make reset-xsim`; `make reset-xsim-slice` on c20 |
| scan shift | every chain flushes | slice passes on c20's netlist (8 chains of 1,387 flops, 1,580 bits each checked, none wrong or unknown, Icarus); top on t19's, through the slices in a snake (8 chains, 23,572 cycles, Verilator) | `make scan-shift-slice` on c20; `make scan-shift` on t19 |

## Status

Closed: the interface contract, the specification and review table, the
protocol models (`make model`), the reference model, the RTL of both levels
with the revision after the first full pass, the self-checking bench with
twelve runs and its checks for the revision, coverage and mutants in CI,
constraints by level and mode, and our own checks, each seen to fail on a bad
input: flat timing, insertion and skew (now by level, against floors and
ceilings), SLVT share, slice shape, channels, scan shift, four-state reset,
the power ratios, the three-load power reports, the drop maps, the
hand-off read-back, and the floorplan check with the slice's pin plan. The
ring register map in the interface is checked register by register at every
node by the bench's ring runs. Both levels of the revision routed clean and
streamed to GDS with their ECOs (c20, t25), and the hand-off views of both are written by
`make`. The slice's pins come from a fixed plan, so the routed slice's LEF
has the same pins as its tree stage's (runs/c14_slice_pin_plan.rst).

The revision's RTL changes are named in their commits with the finding
behind each: the broadcast stage, the pointer copies and the reset registers
at the top (fe4196e), and the slice's early index free and clock gates by
unit (bda9174), with the bench's checks for them (d36cf17).

Open, with the next step for each:
- Slice c20 (runs/c20_slice_eco_rounds.rst): SIGNOFF PASS on its whole
  sign-off (closed). Its ECO database is the second round's, run outside make at 4
  threads on round 1's database with the committed script and taken by
  hand (`make -o build/pwo_slice/6_eco.odb`); the slice's placement is
  c19's, since the placement script changed only for the top. A clean
  `make` runs both rounds itself at 8 threads and has not been run.
- The partial-route stalls are explained (design review row P12): a route
  stopped by DRT-1231 keeps its partial routing in the router's memory, and
  a retry in the same session starts from that count and never clears it.
  The ECO now retries in a session of its own, routes partial rounds along
  the kept nets' guides, and routes the nets beside new cells again.
- Top t25 (runs/t25_top_eco_on_c20.rst): the first whole sign-off of the
  revised top, on slice c20's views, is SIGNOFF FAIL on one open item:
  setup -27.9 ps at SS on 21 of 24,231 endpoints, all into the allocator's
  bus registers. The flow SDC gave those registers' clock pins a hold
  uncertainty, which replaced the clock's setup uncertainty there, so every
  stage timed them 35 ps optimistic (design review row P14; fixed in
  31a9085). Everything else passed, or failed only on stale pending rows,
  now removed. t26 ran the ECO again on t24's routed database with the
  fixed SDC (scripts of 8245577): its repair saw those registers at -28.7
  ps and sized them to +15.2 ps, and after its whole reroute (clean in
  seven passes) the flow read setup 0.0 ps at SS and hold +6.6 ps at FF,
  every endpoint met.Its second round routed clean and its final
  stage read setup 0.0 ps and hold +10.3 ps. A partial sign-off run of
  t26 (slack and electrical only) passes both: setup 0.000 ns at SS (no
  margin), hold +11.1 ps at FF. Its whole sign-off was not run before
  landing; that is the next step.
- Out of memory (design review row P15): the ECO started its second round
  and its retry from inside its own session, so each earlier session stayed
  resident (about 11 GB each at the slice). Beside two other runs the
  kernel's out-of-memory killer stopped the release run's slice ECO, and
  t24's top ECO most likely ended the same way (its kernel log was not
  kept). The make step now starts each
  session in turn (8245577); the loop was run by hand on the slice's
  second round and its retry, which routed clean.
- Release run: `make signoff` in a clean checkout was started at fe3d5f3
  and stopped in the slice's ECO by the out-of-memory kill above. It has
  to run again from the current commit; on this machine it takes more than
  one session's six hours (slice about 2.5 hours, top flow about 1.7, top
  ECO about 1.5, sign-off and own checks about 1.5), so it resumes on its
  build folder, whose stages are kept by their content checksums.
- Not run on t25 or c20: the power reports and ratio, the drop maps' sums
  and the hand-off read-back (they rest on t23d and c19c), SLVT share, and
  scan shift and four-state reset of the top netlist.
- Clock trees against their budget. The slice's sinks sit 238.2 to 290.6 ps
  after its pin (c16, c19; band 190 to 240), and the best of fifteen tree
  attempts reached 203.3 to 246.2 ps (runs/c17_slice_tree_from_pin.rst).
  The top's tree stage put the slice pins at 301.1 to 308.4 ps and its
  registers at 480.6 to 543.9 ps (t23b; bands 260 to 280 and 450 to 530):
  at the trunk's own width the four hops to the pins cost more than the
  band allows. Flat on the extracted netlists of t25 and c20, insertion is
  535.0 ps and skew 70.2 ps, inside the 590 and 100 ps limits, but every
  level misses its budget (slice pins 292.1 to 293.5 ps, the slices' sinks
  172.7 to 240.4 ps after their pin, top registers 465.7 to 535.0 ps), so
  `make clock-insertion` fails. Next: either tree meets its band, or the
  budget in the plan is derived again from what the trunk can do.
- The grant bound of 112 cycles holds on the bench's default seed (1,996)
  but not on every seed (1,981 and 1,987 of ten), and the unit gives 1,938 to
  1,961 at 120 cycles, where a far slice's round trip reaches about 128.
- Power on the routed top (t23d, no ECO): quarter load 35.8% and idle 9.5%
  of full load, both inside their limits, but the ports' slot 0 clock gates
  stay open in idle because their enable follows the port's ready, so `make
  power-ratio` fails (2 of 216 gates). Next: gate those registers on the
  port's valid, as an RTL change with this report as its reason.
- Hand-off: `make handoff` writes both levels' views and `make
  handoff-check` reads them back. On t23d it fails, as it should, because
  the top's ECO read the slice's tree-stage views; flat timing on the
  handed-off netlists and SPEF gives the figures above.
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
generated by `make bumps`). The slice's whole run (c20) read 0.279% on VSS
and 0.353% on VDD against its 0.5%, worst at the check-bit register file;
the top's whole run (t25) read 1.182% on VSS and 1.111% on VDD against
its 1.9%. `make ir-map` draws each rail of each level
(doc/images/ir/, with doc/reports/ir_map.txt).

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
| `make signoff` | `make`, `signoff run` at both levels and every own check; the slice's run starts once the slice is built, beside the top's flow, and the top's run beside the own checks (`SIGNOFF_JOBS`, 3 by default); the drop maps come last. Each run's exit status is judged at the end |
| `make targets`, `make scan-shift`, `make reset-xsim`, `make power-ratio` | our own checks; `targets-negative`, `gatesim-negative` and `power-negative` run them on bad inputs |
| `make power-reports`, `make ir-map` | power of the full, quarter and idle loads in `build/power_reports`, and drop maps of both levels from the sign-off runs in `build/ir_map` (the integration notes, section Power); `power-reports-negative` and `ir-map-negative` run them on bad inputs |
| `make model` | both Murphi models and their fault runs |

Documents are in `doc/`: the plan (specification), the interface, the models,
the constraints, the design review, the integration notes and verification.
