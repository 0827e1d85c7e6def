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

![Placed home slice](doc/images/pwo_slice_placed.png)

The placed slice of run p4: window RAM at the west edge, data RAMs in a column
at the east edge, spine-side pins along the top edge. Nothing is signed off
yet.

## Targets and results

Figures come from the runs in [runs/runs.csv](runs/runs.csv) at the commits
named there; the bench figures from commit 9fb409d.

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 | 1,995 at a 96-cycle grant bound | bench `sustained`, 9fb409d |
| ownership round trip, stamp to release | under 128 cycles | about 103 cycles at the bound | bench `sustained`, scratch counters |
| bench runs | 12 pass | 12 pass | `signoff run --only bench`, 9fb409d |
| mutants caught, all modules / control | 85% / 70% | 80% (24 of 30, listed in signoff/pending) / 90% | `signoff run --only mutants`, dd73607 |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 38,647 (11,095 flops) | p4 synthesis |
| top cells after synthesis, own | 14,000 planned (28,000 ceiling) | 11,199 | p2 synthesis |
| placed setup WNS at SS, slice | no worse than -59 ps | -2.1 ps | p4 |
| placed setup WNS at SS, top | no worse than -59 ps | +0.6 ps | p3 (slice abstract from p1) |
| slice utilization at floorplan | 54% | 55.8% (57.5% placed) | p4 floorplan |
| slice aspect | about 1.4:1 | 1.41:1 (172.8 x 123.1 um die) | p4 |
| SLVT share | at most 32% per level | 0.5% slice, 0.8% top | p4, p3 |
| insertion delay, skew | 590 ps, 100 ps | not met: slice skew 311 ps | c1 |
| commit loop | at most 6 cycles | 4 register stages | RTL |
| static IR drop | 0.5% slice, 1.9% top | not measured | none |
| idle and quarter-load power | 15% and 40% of full load | not measured | none |
| DRC, LVS, routed timing | clean | not reached | none |

## Status

Closed: the interface contract, the specification and review table, the
protocol models (`make model`), the reference model, the RTL of both levels,
the self-checking bench with twelve runs, constraints by level and mode, and
the flow to a placed database at both levels with scan stitched.

Open:
- Clock trees. The first slice and top trees miss skew (311 and 414 ps)
  because gated branches are not balanced; routing, GDS, the routed abstract
  and the full `signoff run` have not been reached.
- The home-agent bound is 96 cycles, not the plan's 118, because a window
  index is held until its write-back leaves (runs/s1_sustained_rate.rst).
- The slice has 38,647 cells against the planned 22,000, inside the ceiling.
  A window of 128 entries gave 29,872 but would cut the bound to a third,
  since the write-back path sits inside the loop; the window stays at 256.
- Own scripts still to write: insertion and skew across the hierarchy, flat
  timing, channel and SLVT checks, idle and quarter power, four-state reset
  simulation (Icarus) and the scan shift simulation.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, GNU make, Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also
needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, early constraint checks, slice placed and held to its floorplan targets |
| `make model` | both Murphi models and their fault runs |
| `make slice-place`, `make top-place` | the flow to placement; stages below in `flow/flow.mk` |
| `python3 model/pwo_model.py sweep` | the reference model's throughput table |

Documents are in `doc/`: the plan (specification), the interface, the models,
the constraints, the design review and the integration notes.
