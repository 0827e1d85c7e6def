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

The home slice of run c8x, routed in two passes of the detailed router with
its violations left in (see Status). Nothing is signed off.

## Targets and results

Figures come from the runs in [runs/runs.csv](runs/runs.csv), each with a
record in `runs/`, at the commits named there. The RTL is frozen at commit
446353a.

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 | 1,995 at a 96-cycle grant bound | bench `sustained`, 446353a |
| bench runs | 12 pass | 12 pass | `signoff run --only bench`, ce3423c |
| mutants caught, all modules / control | 85% / 70% | 86.7% (26 of 30) / 90% | `signoff run --only mutants`, ce3423c |
| coverage, lines / branches | 90% / 90% | top 99.3% / 98.7%, slice 99.5% / 98.8% | `signoff run --only coverage`, ce3423c |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 38,647 (11,095 flops) | synthesis, 446353a |
| slice utilization at floorplan, aspect | 54%, 1.4:1 | 55.5%, 1.407:1 | `make slice-shape`, c8 |
| channels between slices | at most 12 um | 11.664 um | `make channels`, t13 |
| slice clock tree, slow corner | skew 100 ps | 297 to 341 ps, 44 ps (placement parasitics) | c8 |
| slice timing, extracted (c8x, no ECO) | setup and hold met | setup -105.7 ps at SS, hold -61.5 ps at FF | c8x sign-off |
| SLVT share, slice | at most 32% | 0.9% (431 of 47,492 cells) | `make slvt-share`, c8x |
| top clock tree, slow corner | insertion 590 ps, skew 100 ps | top registers 378 to 680 ps (302 ps), slice pins about 330 ps (placement parasitics) | t13 |
| slice routing | no router violations | 27,993 left after two router passes (c8 full route stopped at 53,097 after its first) | c8x |
| slice sign-off | SIGNOFF PASS | whole run on c8x: 16 checks pass, routing, drc, lvs, slack, electrical and gatesim fail (signoff/pending) | c8x, 795170c |
| top routing and sign-off | SIGNOFF PASS | not reached: first detailed-route pass left 19,753 violations | t13 |
| idle and quarter-load power | 15% and 40% of full load | 5.2% and 45.2% (clock-tree databases, placement parasitics) | `make power-ratio`, development run on fe5b6c7 |
| four-state reset | no control output unknown | slice passes on the routed netlist; top passes on placed netlists with the interface's 48-cycle power-on reset | `make reset-xsim`, c8x and 6d58f4a |
| scan shift | every chain flushes | slice passes on the routed netlist (8 chains, 2,966 cycles); top passes on placed netlists | `make scan-shift`, c8x and 6d58f4a |

## Status

Closed: the interface contract, the specification and review table, the
protocol models (`make model`), the reference model, the RTL of both levels
(frozen at 446353a), the self-checking bench with twelve runs, coverage and
mutants in CI, constraints by level and mode, and our own checks, each seen to
fail on a bad input: flat timing, insertion and skew, SLVT share, slice shape,
channels, scan shift, four-state reset and the power ratios. The flow covers
both levels from synthesis to GDS (scan, floorplan, grid, placement, clock
tree, global and detailed route, a timing ECO on extracted parasitics,
extraction, GDS and hand-off views), and `make signoff` runs it with the
command and every own check.

Open, with the next step for each:
- Slice routing. The detailed router stalled near 16,700 violations (c7),
  first around the spine-side pins and, once they were spread (c8), in front
  of the upper data RAM's pin edge, where some 600 M4 pins meet the logic.
  The next run needs a soft placement blockage in front of each data RAM's
  pins. The sign-off run of c8x judges a slice routed in two passes only.
- Top routing and sign-off. The top reached global route with no overflow
  and one detailed-route pass (t13). Its global-route timing missed setup by
  278 ps on the spine to the east slices and hold by 244 ps into slice 0's
  ring input; both need the ECO stage on a routed top.
- Insertion misses 590 ps at the slow corner: the slice's tree is 297 to
  341 ps, and the top's trunk and H-tree reach the slice pins at about 330 ps.
- Quarter-load power read 45% against 40% before routing, because the slices'
  root gates stay open about 97% of cycles at quarter load while pending work
  waits through the grant round trip.
- The home-agent bound is 96 cycles, not the plan's 118, because a window
  index is held until its write-back leaves (runs/s1_sustained_rate.rst).
- The slice has 38,647 cells against the planned 22,000, inside the ceiling.

signoff/pending lists every check that the last whole runs failed, with its
figure.

Static drop is judged by the command against the locked shares. The plan's
limit is 3% per rail at 1.25 times full load, where full load is the
sustained run, so 3 / 1.25 = 2.4% at the sustained run's power. The two levels'
drops add, and the share is 1.9% for the top and 0.5% for the slice. The top's
supplies are fed at its bumps, on a 50 um pitch with VDD and VSS alternating,
as feed points on the M9 straps under each pad (signoff/tain_pwo_bumps.toml,
generated by `make bumps`). The slice's whole run (c8x) read 0.698% on VSS and 0.587% on VDD against its
0.5%, worst at the check-bit register file; the top's has not been run.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Icarus Verilog and Verilator, KLayout, GNU
make, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, a bench on planted faults, early constraint checks, slice placed and held to its floorplan targets |
| `make` | both levels to GDS and the hand-off views in `build/handoff` |
| `make signoff` | `make`, then `signoff run` at both levels and every own check |
| `make targets`, `make scan-shift`, `make reset-xsim`, `make power-ratio` | our own checks; `targets-negative`, `gatesim-negative` and `power-negative` run them on bad inputs |
| `make model` | both Murphi models and their fault runs |

Documents are in `doc/`: the plan (specification), the interface, the models,
the constraints, the design review, the integration notes and verification.
