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

The home slice of run c24 on the current RTL, after the ECO's rounds and
the clock slew stage with no router violation, as drawn by the final stage
(`reports/route.png`, scaled down; power nets hidden).

![Routed top level](doc/images/tain_pwo_routed.png)

The top level of run t30 (by hand on slice c21, scripts of b6bff5c) on
eight copies of that slice, after its ECO's two rounds with no router
violation, as drawn by the final stage (`reports/route.png`, scaled down);
the spine's routing fills the band between the two rows of slices.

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

The latest figures come from one `make signoff` in a clean checkout of
commit 2d4e809, with an empty build folder and an empty `HOME`
(runs/c21_t27_clean_make_signoff.rst): slice run c21 and top run t27. The
slice repeated c20 stage by stage and to every sign-off figure, and its
whole sign-off in that run is **SIGNOFF PASS**. The top's whole sign-off in
that run is **SIGNOFF FAIL** on two checks: setup -6.1 ps at SS on 6
root-port address paths, and clock slew 60.14 ps at TT against 60 ps on one
reset synchronizer's clock pin; 28 checks passed. The setup miss comes from
the ECO's second round, which repaired those paths to +1.0 ps with no margin
and whose route of the touched nets took it back; its partial round at the
top now repairs with a 15 ps margin (t28, the same round again on t27's
first-round database; see Status). The slice rows of the table come from
c21's sign-off (equal to c20's), the top rows from t27's whole sign-off and
the run's own checks unless a row names another run, and the function rows
from `make function`.

**The design has changed since those runs.** Commits 4bd4c86 to 1dfaac9 and
650b8dc mend two design faults, tighten the constraints and change the flow
(design review rows F1 to F4 and P22 to P26): a recall's answer no longer
waits for another write's request credit, the window depth is one setting of
the whole unit, clock paths are held to 60 ps at every corner, a capture
mode times `scan_en`, and the grant bound for full throughput is 104 cycles.
On that design the slice is signed off: run c24
(runs/c24_t32_clock_slew_and_top_fixes.rst) is **SIGNOFF PASS** (28 checks)
after the new clock slew stage (P27), on the scripts of 0f25561. Its stages
up to the timing ECO are those of c23 (runs/c23_t31_make_signoff.rst),
reused through checksum records renewed by hand for files whose changes do
not touch the slice, so a clean `make signoff` of the current commit has not
yet repeated it. The top on that design reached global route in run t32
(setup -2.5 ps at SS, hold -6.3 ps at FF, no overflow) and has not been
routed, so every top figure in the table comes from the design before those
commits.

Before that the top ran again by hand on slice c21 (runs t28b, t29 and t30,
runs/t29_t30_top_eco_fixes.rst), on the scripts of b6bff5c: t30 meets
setup (+5.6 ps at SS) and hold (+10.9 ps at FF) at sign-off and in flat
timing, and its whole sign-off is SIGNOFF FAIL on electrical (one net's slew at FF), clocks (port skew 64.9 ps against 58.8 ps from the home registers that the ECO clocked later, and the reset synchronizer's clock slew, now 63.98 ps at TT) and record (runs/signoff.csv still holds t25's -27.9 ps). The rows below
that name t30 come from that run; it is not a clean run, and a clean
`make signoff` of these scripts has not been run. The runs in [runs/runs.csv](runs/runs.csv) each
have a record in `runs/` and name their commit. Runs c13b, c13c and t20
lost their outputs with their machine, and no table figure comes from them.

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 with grants within 104 cycles | 1,997 at 104 cycles on the bench's default seed and 1,992 to 1,998 on seeds 1 to 20; at 108 the default seed gives 1,989; at 48 cycles with WINDOW_DEPTH 128, 1,997 (default seed) and 1,991 to 1,998 (seeds 1 to 10) | bench `sustained`, c5b7abb (the 128 figures at 04b2a1d); the interface, section Throughput and latency |
| bench runs | 12 pass | 12 pass with the default seeds; each planted fault is caught by its run, among them the recall that waits for another write's credit and the dropped stashed recall (`tests/cases/tb_revision_faults.sh`, `tests/cases/tb_mutant_faults.sh`); at a window depth of 128, `wrap`, `sustained` and `burst` pass and each fails with the slices held at 256 (`tests/cases/tb_window_depth.sh`) | `make function`, 650b8dc |
| mutants caught, all modules / control | 85% / 70% | current design: top 100% (30 of 30) / 85% (17 of 20); survivors 105 (the next pending recall picked one cycle later, inside the interface's bounds), 99 (a slice's own clock gate held open) and 109 (the write-back's busy inverted); 92 and 107 are caught by the held-credit recall phase on every slice. 99 and 109 fail our root clock gate probe (`tb/pwo_tb_gate_probe.sv`, bound into the slices by `tests/cases/tb_mutant_faults.sh` on RTL only, since the sign-off bench may not reach inside the design), so sign-off's draw still counts them as survivors; before the recall change, slice 96.7% / 95% (doc/verification.rst, section Mutants of the current draw) | `signoff run --only lock,design,bench,coverage,mutants` at 2efb29a and f0c5864; slice draw at 4308126 |
| coverage, lines / branches | 90% / 90% | top 99.1% / 98.4%, slice 99.2% / 98.3% | `make function`, 650b8dc |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 39,639 (11,095 flops, 26 clock gates); 45,140 after the global-route stage | c16 |
| slice utilization at floorplan, aspect | 54%, 1.4:1 | 55.8% (standard cells without taps and fill, with the SRAMs, over the core), 59.3% after the global-route stage; 1.407:1 | `make floorplan-check`, c16 |
| channels between slices | at most 12 um | 11.664 um | `make channels`, t27 |
| slice routing | no router violations | c23: route clean after eight passes, the ECO's whole reroute clean after eight; c24: the clock slew stage's partial route clean after seven passes (716 51 26 4 3 3 0) and its hold round's after nine; sign-off's routing and drc checks pass | c24 on c23 |
| slice timing, extracted, with ECO | setup and hold met | final stage (flow SDC): setup +6.5 ps at SS, hold +7.5 ps at FF; register clock pins at most 51.5 ps of slew at SS. Sign-off: setup +6.5 ps at SS, hold +5.4 ps (shift and capture at SS; func +6.8 ps at FF), clock slew at most 45.9 ps at TT, port skew 40.2 ps | c24 |
| slice drop | 0.5% | 0.279% on VSS, 0.414% on VDD | c24 sign-off |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable) in `signoff run --record`, which wrote its figures to runs/signoff.csv; 33.61 mW, cell area 7,855.7 um2. Its stages up to the timing ECO are c23's, not yet repeated by a clean run. The clean `make signoff` at 2d4e809 (c21) passed on the RTL before the recall change | c24 (scripts of 0f25561) |
| SLVT share | at most 32% per level | slice 2.2% (966 of 44,613 cells); top 0.9% (404 of 44,336; t27 1.4%) | `make slvt-share`, c21 and t30 |
| clock insertion and skew, flat | 590 ps, 100 ps | t30: insertion 563.5 ps to the latest of 94,554 sinks, but skew 102.6 ps, since the home registers that the ECO clocked later reach 563.5 ps; top registers 460.9 to 563.5 ps (450 to 530), slice pins 289.9 to 292.8 ps (260 to 280) and the slices' sinks 172.7 to 240.3 ps after their pin (190 to 240) outside their bands. t27 met both limits (534.4 ps, 75.6 ps) | `make clock-insertion`, t30 and c21 |
| top timing at global route, revised RTL (estimate) | setup and hold met | setup -8.1 ps at SS after repair (5 endpoints, root-port address inputs into the home hash), hold -13.4 ps at FF; no overflow | t23, on c19's tree-stage views |
| die area | slice at most 21,300 um2, top at most 272,000 um2 | slice 21,275 um2, top 266,350 um2, both passed by sign-off's goals | c20 and t25 sign-off |
| top routing | no router violations | route clean after seven passes; the ECO's whole reroute clean after eight; its second round's partial route clean after four, with no DRT-1231; sign-off's routing and drc checks pass (0 violations) | t30 (t27 alike) |
| top timing, extracted, with ECO | setup and hold met | sign-off: setup +5.6 ps at SS, hold +10.9 ps at FF, shift met; the flow's final stage read +7.9 and +10.8 ps. The ECO's first round clocked 27 home registers about 25 ps later (design review P21); t27, the clean run, had missed by 6.1 ps on those paths | t30 |
| top drop | 1.9% | 1.182% on VSS and 1.111% on VDD, worst under slices 3 and 7; with the slice's drop on the same rail, 1.461% (VSS) and 1.464% (VDD) at full load, 1.826% and 1.830% at 1.25 times, against 3% | t27 sign-off; `make ir-map` on t27 and c21 |
| flat timing, both levels | setup and hold met | met in both modes at both corners: slow func setup +7.1 ps, slow func hold +27.6 ps, fast func hold +8.7 ps, fast shift hold +8.7 ps (t27: -2.5 ps setup and -1.0 ps shift hold) | `make flat-timing`, t30 and c21 |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** in t30's whole run: slack, lvs, routing, ir, power, gatesim, mutants and the rest pass (27 checks, drc among them); failed: electrical (slew 326.9 ps at FF against 320 ps on 11 pins of `net37583`) and clocks (port skew 64.9 ps against 58.8 ps, 7 of 2,848 port registers, `u_port1.second_home[0]_reg` at 526.6 ps against a mean of 461.7 ps; clock slew 63.98 ps at TT on `u_core_reset_sync.stage2_reg/CLK`) and record (setup +5.6 ps against t25's -27.9 ps in runs/signoff.csv, outside 2% of the period). In the clean run t27 failed slack and clocks (60.14 ps) | t30 (t27) |
| idle and quarter-load power | 15% and 40% of full load | idle 9.4% (11.37 of 120.39 mW of standard cells), quarter 35.7% (43.04 mW), flat gate level with extracted parasitics; `make power-ratio` still fails on the ports' slot 0 gates, open in idle (doc/reports/power_reports.rst) | `make power-reports`, t27 on c21 |
| four-state reset | no control output unknown | RTL, the slice netlist (control outputs known from cycle 3) and the top netlist with eight slices (from cycle 6) pass (Icarus) | `make reset-xsim`, t27 and c21 |
| scan shift | every chain flushes | slice passes (8 chains, 2,966 cycles); top through the slices in a snake (8 chains, 23,940 cycles) | `make scan-shift`, t27 and c21 |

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
- The top on the changed design (F1 to F4, P22 to P29) has not been
  routed or signed off. Run t32 (runs/c24_t32_clock_slew_and_top_fixes.rst)
  reached global route with setup -2.5 ps at SS (TNS -4.4 ps), hold -6.3 ps
  at FF on the slot-to-allocator bus paths and no overflow, after the
  placement's kept buffers were removed (P29) and the repair buffers moved
  off wires across the slices (P28); its detailed route was stopped with the
  session after the first pass (25,687 violations). Next: one clean `make
  signoff` of the current commit, then `signoff run --record` at the top
  once it passes.
- Slice: c24 is SIGNOFF PASS on the current design (see the table), but on
  stages up to the timing ECO reused from c23; a clean `make signoff` will
  show whether they repeat. The clock slew stage reads register clock pins
  itself, since OpenSTA holds no pin to the SDC's clock-path limit
  (doc/constraints.rst, section Design rules).
- Top t27 (clean run at 2d4e809) failed setup (-6.1 ps) and clock slew
  (60.14 ps at TT). Top t30 (by hand on c21, scripts of b6bff5c) met setup
  (+5.6 ps) and hold (+10.9 ps) and failed electrical (`net37583`, 326.9 ps
  at FF), clocks (port skew 64.9 ps from the ECO's later clock; clock slew
  63.98 ps at TT on `u_core_reset_sync.stage2_reg/CLK`) and record. The
  fixes for all three are P22 to P26, not yet through sign-off
  (runs/t29_t30_top_eco_fixes.rst).
- Record: runs/signoff.csv holds c24's slice figures and still t25's top
  figures; the top's need a `--record` run on a top that passes.
- Surviving control mutant at the top: 105 (the next pending recall is
  picked one cycle later, so returned writes ask again a cycle later). The
  interface gives no time for a returned write's new request, so no test
  has a bound to hold it to. 99 and 109 survive sign-off's draw but fail
  the root clock gate probe outside it.
- `backpressure` with `+seed=2` fails the bench's own check that its
  tag-reuse phase happened (no write of slice 5 waited for the tag of the
  write 512 before it): the seed does not build the case. The default seed
  passes; the phase has not been made independent of the seed.
- One branch of the recall stash, a stashed recall whose write is released
  while it waits, is not reached by the bench since the recall change.
- The partial-route stalls are explained (design review row P12): a route
  stopped by DRT-1231 keeps its partial routing in the router's memory, and
  a retry in the same session starts from that count and never clears it.
  The ECO retries in a session of its own; in this run make started each
  retry itself, and each routed clean.
- Out of memory (design review row P15): since 8245577 the make step starts
  each ECO session in turn, and the clean run's two ECOs held one database
  at a time.
- Release run: the clean `make signoff` at 2d4e809 reached the top's sign-off in 3 hours 41 minutes and
  ended in 5 hours 14 minutes on this machine, with the top's placement and routing beside the slice's routing
  (2d4e809). Its power reports and ratio ran on t27 (figures above). The
  hand-off read-back found the slice's LEF and both Liberty views to be
  those that the top's ECO read, and its flat timing on the handed-off
  netlists and SPEF gave the flat-timing figures above. The drop maps stopped because matplotlib was not installed on the machine (the README lists it); installed, `make ir-map` on the run's sign-off results gives 1.464% (VDD) and 1.461% (VSS) for both levels at full load, 1.830% and 1.826% at 1.25 times, against 3%, and its negative cases pass. Since the
  top did not pass, no `signoff run --release` was run and release 1.0 is
  not declared.
- Clock trees against their budget. The slice's sinks sit 238.2 to 290.6 ps
  after its pin (c16, c19; band 190 to 240), and the best of fifteen tree
  attempts reached 203.3 to 246.2 ps (runs/c17_slice_tree_from_pin.rst).
  The top's tree stage put the slice pins at 301.1 to 308.4 ps and its
  registers at 480.6 to 543.9 ps (t23b; bands 260 to 280 and 450 to 530):
  at the trunk's own width the four hops to the pins cost more than the
  band allows. Flat on the extracted netlists of t27 and c21, insertion is
  534.4 ps and skew 75.6 ps, inside the 590 and 100 ps limits, and the top
  registers (458.7 to 527.9 ps) are inside their band, but the slice pins
  (290.7 to 294.0 ps) and the slices' sinks (172.7 to 240.3 ps after their
  pin) are not, so `make clock-insertion` fails. Next: either tree meets its
  band, or the budget in the plan is derived again from what the trunk can
  do.
- The interface's grant bound is 104 cycles, at which the default seed and
  seeds 1 to 20 give 1,992 to 1,998, and the bench's `sustained` run judges
  the rate there (48 cycles at a window depth of 128). At 108 cycles the
  default seed gives 1,989, at 112 seeds 1 and 10 fall short (1,981 and
  1,987), and the unit gives 1,938 to 1,961 at 120 cycles, where a far
  slice's round trip reaches about 128.
- Power on the routed top (t27 on c21): quarter load 35.7% and idle 9.4%
  of full load, both inside their limits, but the ports' slot 0 clock gates
  stay open in idle because their enable follows the port's ready, so `make
  power-ratio` fails (2 of 216 gates). Next: gate those registers on the
  port's valid, as an RTL change with this report as its reason.
- Hand-off: `make handoff` writes both levels' views and `make
  handoff-check` reads them back. In the clean run (t27 on c21) the
  slice's LEF and slow and fast Liberty are the files that the top's ECO
  read; the check fails on its flat timing on the handed-off netlists and
  SPEF, which gives the flat-timing misses above.
- Surviving mutants: at the top 98 and 106, which only keep a slice's root
  gate open; in the slice's own draw 21, which is equivalent, and 90, which
  sends every return one cycle later within the interface's bounds.
- Known bench weaknesses: one-cycle shifts inside the interface's bounds
  are not visible at the ports; the `wrap` check for slice mutant 22 assumes
  the same write-back timing in every slice; and the lone-write phase of
  `wrap` has not been seen failing on its own, since the gate fault stops
  `wrap` earlier.

signoff/pending lists every check that the last whole runs failed, with its
figure.

Static drop is judged by the command against the locked shares. The plan's
limit is 3% per rail at 1.25 times full load, where full load is the
sustained run, so 3 / 1.25 = 2.4% at the sustained run's power. The two levels'
drops add, and the share is 1.9% for the top and 0.5% for the slice. The top's
supplies are fed at its bumps, on a 50 um pitch with VDD and VSS alternating,
as feed points on the M9 straps under each pad (signoff/tain_pwo_bumps.toml,
generated by `make bumps`). The slice's whole run (c21, as c20) read 0.279%
on VSS and 0.353% on VDD against its 0.5%, worst at the check-bit register
file; the top's whole run (t27) read 1.182% on VSS and 1.111% on VDD
against its 1.9%. `make ir-map` draws each rail of each level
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
| `make signoff` | `make`, `signoff run` at both levels and every own check; the top's stages from floorplan to detailed route run on the slice's early views (from its tree stage, `build/pwo_slice/early`) beside the slice's routing, and its ECO and final stage on the routed slice's views, after a check that both LEFs are the same file; the slice's run starts once the slice is built, beside the top's ECO, and the top's run beside the own checks (`SIGNOFF_JOBS`, 3 by default); the drop maps come last. Each run's exit status is judged at the end. `TOP_PLACE_VIEWS=final` places the top on the routed slice's views instead |
| `make signoff-preflight` | the first step of `make signoff`: fails at once if a tool or Python module that the run needs is missing |
| `make targets`, `make scan-shift`, `make reset-xsim`, `make power-ratio` | our own checks; `targets-negative`, `gatesim-negative` and `power-negative` run them on bad inputs |
| `make power-reports`, `make ir-map` | power of the full, quarter and idle loads in `build/power_reports`, and drop maps of both levels from the sign-off runs in `build/ir_map` (the integration notes, section Power); `power-reports-negative` and `ir-map-negative` run them on bad inputs |
| `make model` | both Murphi models and their fault runs |

Documents are in `doc/`: the plan (specification), the interface, the models,
the constraints, the design review, the integration notes and verification.
