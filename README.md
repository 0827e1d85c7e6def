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

The top level of run t18 on eight copies of that slice, without ECO.

## Targets and results

Figures come from the runs in [runs/runs.csv](runs/runs.csv), each with a
record in `runs/`, at the commits named there. Slice run c12 and top run t18
are the latest; the table's figures are theirs unless a row names another
run. c12 ran on the scripts of 0d6d249, t18 on those of 0734b1a with the
bump points of f7ff664, and t18's final stage on those of 07027bf, which
renames the nets that kept a port's name. Runs c9, t14, t15 and t16 ran on
scripts whose commits did not land (marked `unlanded`); their scripts landed
unchanged in 4239ab1 and 131fea9. The RTL is frozen at commit 446353a; its
one later change qualifies three top assertions (04e5253, for the gatesim
failure of run c8x).

The scripts have moved on from c12 and t18 in two ways that no routed run
has used yet. Clock pins more than 25 um from their driver get a buffer of
their own, and the tree builder's dummy loads no longer keep a leaf from
moving to its registers (2b8b72f); this was tried on the tree databases of
both runs only. The top's `scan_out` pins move to the west edge, where the
chains now end (16b4d46).

| target | specified | measured | run |
|---|---|---|---|
| sustained writes per 1,000 cycles | at least 1,990 | 1,995 at a 96-cycle grant bound; over 30 seeds outside sign-off a mean of 1,995.8, lowest 1,985 | bench `sustained`, 446353a |
| bench runs | 12 pass | 12 pass with the default seeds; 8 of 120 runs with seeds 1 to 10 fail (doc/verification.rst) | c12 and t18 whole sign-off runs |
| mutants caught, all modules / control | 85% / 70% | top 86.7% (26 of 30) / 90%; slice 93.3% (28 of 30) / 95% | top `--only mutants`, 04e5253; slice c12 sign-off |
| coverage, lines / branches | 90% / 90% | top 99.3% / 98.7%, slice 99.5% / 98.8% | `signoff run --only coverage`, 04e5253; c12 |
| slice cells after synthesis | 22,000 planned (44,000 ceiling) | 38,661 (11,095 flops); 43,583 in the final database | synthesis and c12 |
| slice utilization at floorplan, aspect | 54%, 1.4:1 | 55.5%, 1.407:1 | `make slice-shape`, c12 |
| channels between slices | at most 12 um | 11.664 um | `make channels`, t18 |
| slice routing | no router violations | none after eight passes, and after the ECO's reroute (no retry) | c12 |
| slice timing, extracted, with ECO | setup and hold met | setup -3.0 ps at SS on 1 endpoint (the root clock gate's enable); hold met in both modes at every corner | c12 sign-off |
| slice drop | 0.5% | 0.255% on VSS, 0.332% on VDD | c12 sign-off |
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, ir and electrical among them; slack (-3.0 ps) and clocks (79.3 ps at `scan_lockup_7`) open | c12 |
| SLVT share | at most 32% per level | slice 1.1% (466 of 43,583 cells); top 1.1% (457 of 42,982) | `make slvt-share`, c12 and t18 |
| clock insertion and skew, flat | 590 ps, 100 ps | insertion 724.5 ps to the latest of 93,091 sinks, skew 150.5 ps; slice pins 344.7 to 364.1 ps, inside the slices 278 to 340 ps, top registers 574.0 to 724.5 ps | `make clock-insertion`, t18 and c12 |
| top routing | no router violations | none after seven passes | t18 |
| top timing, extracted, no ECO | setup and hold met | setup -209.6 ps at SS (532 endpoints, led by the root-port address inputs into `u_port*.first_home`), output setup -149.8 ps at SS (the eight `scan_out` ports, whose last hop from slice 4 crossed the die), hold -11.7 ps at FF (9 endpoints, led by slice 2's first lockup latch) | t18 sign-off |
| top drop | 1.9% | 1.26% on VSS, 1.18% on VDD, fed at the 135 bump points | t18 sign-off |
| flat timing, both levels | setup and hold met | slow func setup -254.5 ps (3,226 endpoints), fast func hold -17.7 ps (10), fast shift hold -18.4 ps (8); slow shift hold met | `make flat-timing`, t18 and c12 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, recorded: 24 checks pass, ir, structure and routing among them; drc failed on 434 M4.W.3 markers inside the slices' register files (see Status), listed in pending since; open: slack, electrical, clocks and levels | t18 |
| idle and quarter-load power | 15% and 40% of full load | idle 5.6% (8.37 of 148.98 mW of standard cells), quarter 46.0% (68.57 mW), flat gate level with extracted parasitics | `make power-ratio`, t17 |
| four-state reset | no control output unknown | RTL and both routed netlists pass (slice c12, top t18 with eight c12 slices, Icarus) | `make reset-xsim`, c12 and t18 |
| scan shift | every chain flushes | slice passes on c12's netlist (8 chains, 2,966 cycles, Icarus); top on t18's, through the slices in a snake (8 chains, 23,572 cycles, Verilator) | `make scan-shift` |

## Status

Closed: the interface contract, the specification and review table, the
protocol models (`make model`), the reference model, the RTL of both levels
(frozen), the self-checking bench with twelve runs, coverage and mutants in
CI, constraints by level and mode, and our own checks, each seen to fail on a
bad input: flat timing, insertion and skew, SLVT share, slice shape,
channels, scan shift, four-state reset and the power ratios. Both levels
route clean and stream to GDS. The slice's drop and electrical checks pass
(c12), as do its ECO stage's repair and reroute, which now pads each new
cell by a site and routed clean without a retry (runs/c12_slice_grid.rst).
The top's grid was rebuilt for its bumps (1.26% on VSS and 1.18% on VDD, from 3.237% on t17),
its scan chains run through the slices in a snake, and its ring clock has
the core clock's H-tree (runs/t18_top_on_c12.rst).

Open, with the next step for each:
- Slice setup -3.0 ps at SS on the root clock gate's enable from
  `bus1_valid` (c10: -18.7 ps). Synthesis puts `bus1_valid` at the head of
  the nine-term OR, five gates from the gate, which is clocked about 220 ps
  ahead of the registers' mean arrival that the input budget counts from.
  Keeping the OR of the internal busy terms as a net of its own, so that the
  valids meet it in the last gate, is an RTL change; this report is its
  reason.
- Clock pin slew at TT: 79.3 ps at the slice's `scan_lockup_7` (c12) and
  264.3 ps at the top's `u_ring_reset_sync`
  (t18, 46 of 4,813 pins, the others the slices' lockup latches), against 60 ps. The scripts now give every clock
  pin more than 25 um from its driver a buffer of its own (2b8b72f); no
  routed run has used it yet.
- Top setup -209.6 ps at SS (532 endpoints). The worst paths start at the
  root-port address inputs and end in `u_port*.first_home` and
  `second_home`: the 590 ps input budget, a capture register clocked 72 ps
  early, a 129 ps hold buffer and the 520 ps home hash do not fit one cycle.
  Next come the allocator's broadcast registers into slices 3 and 7, about
  600 um in one cycle (a data path of about 1,040 ps against 860 ps). Both
  need RTL: registering the hash inputs, and a register stage on the
  broadcast, which a probe outside the flow built in the top alone (all
  twelve runs pass at 1,996 writes per 1,000 cycles; 1,430 more flops; the
  spine's west half would need about 3,180 tracks against its 3,154, so the
  spine must grow or the stage move). The eight `scan_out` outputs missed
  setup by 149.8 ps across the die; their pins now move west (16b4d46).
- Drc at the top found 434 M4.W.3 markers ("M4 vertical width may not be
  an even integer multiple of its minimum width", for example at 691.61,
  8.74) inside the slices' check-bit register files. They come from the
  bar vias of the register-file macro grid (ae5e9c1) onto its M4 pins. The
  slice's own run drew 47 of its 234 windows and none of them covered the
  register file, so it passed there. The grid's M5 straps need a width
  whose via lands an odd multiple of the M4 width, checked by a drc run
  over the register file.
- Top hold -11.7 ps at FF (9 endpoints) and slew up to 0.416 ns at SS (82
  pins, from 2,076 on t17), without ECO. The ECO stage with padded cells was
  tried on a copy of t18: its reroute passed pin access without a DRT-1231
  stop, but the out-of-memory killer ended it 20% into its first pass,
  beside a sign-off run.
- Clock insertion and skew 724.5 and 150.5 ps against 590 and 100 ps. The
  top's trunk reaches the slice pins at 345 to 364 ps and the slices add 278
  to 340 ps, while the top's register groups spread from 574 to 725 ps
  around their aim. Both trees need fewer levels, and the top's groups a
  tighter balance.
- Quarter-load power 46.0% against 40% on the routed top (t17): the slices'
  root gates stay open while pending work waits through the grant round
  trip, so 19,908 of 93,613 register clock pins still run at full rate.
- Eight of 120 bench runs with seeds 1 to 10 fail (four `backpressure` with
  a return released before its recall, three `ring_reset` with one data bit
  off, one `sustained` at 1,985). They were found by a probe outside
  sign-off, which runs the default seeds, and are not diagnosed yet
  (doc/verification.rst).
- Sign-off's levels check at the top stays open while the slice's own run is
  open.
- The home-agent bound is 96 cycles, not the plan's 118, because a window
  index is held until its write-back leaves (runs/s1_sustained_rate.rst).
- The slice has 38,661 cells after synthesis against the planned 22,000,
  inside the ceiling.
- Three slice mutants survive (doc/verification.rst), with no better test yet.
- The power ratios ran on t17 and c10, not on t18 and c12.

signoff/pending lists every check that the last whole runs failed, with its
figure.

Static drop is judged by the command against the locked shares. The plan's
limit is 3% per rail at 1.25 times full load, where full load is the
sustained run, so 3 / 1.25 = 2.4% at the sustained run's power. The two levels'
drops add, and the share is 1.9% for the top and 0.5% for the slice. The top's
supplies are fed at its bumps, on a 50 um pitch with VDD and VSS alternating,
as feed points on the M9 straps under each pad (signoff/tain_pwo_bumps.toml,
generated by `make bumps`). The slice's whole run (c12) read 0.255% on VSS
and 0.332% on VDD against its 0.5%, worst at the check-bit register file;
the top's (t18) read 1.26% on VSS and 1.18% on VDD against its 1.9%.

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
