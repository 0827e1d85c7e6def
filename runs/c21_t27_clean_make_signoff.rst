Clean make signoff at 2d4e809 (slice c21, top t27), and the top's second ECO round again with a setup margin (t28)
====================================================================================================================

Run c21 and t27 are one ``make signoff`` in a clean checkout of commit
2d4e809, with an empty build folder and an empty ``HOME``, started at
20:25 UTC. It is the first run in which the top's stages from floorplan to
detailed route read the slice's early views (written from the slice's tree
stage into ``build/pwo_slice/early``) and ran beside the slice's routing,
and in which make ran every ECO round and retry itself. Make reached the
top's sign-off at 00:06 UTC, 3 hours 41 minutes after the start.

Slice c21: c20 again, to the figure
-----------------------------------

Every slice stage repeated run c20 (``runs/c20_slice_eco_rounds.rst``),
whose scripts differ only in files that do not change the slice's stages:

- global route after repair: setup +13.5 ps at SS, hold -5.6 ps at FF, no
  overflow;
- detailed route clean after nine passes (33571 8308 6769 374 26 12 11 11
  0);
- ECO round 1: 69 slew buffers on 62 nets, 1,442 hold buffers, the whole
  reroute clean after twelve passes (34614 7726 6566 380 64 14 11 11 4 4 4
  0);
- ECO round 2: 41 hold buffers; the partial route stopped on DRT-1231 at
  ``u_writeback.llc_wr_data[80]_reg/SE``, as in c20, and the retry in a
  session of its own, started by make's loop at 8 threads (c20's ran by
  hand at 4), routed clean after six passes (1785 167 91 11 10 0);
- final stage: setup +1.1 ps at SS, hold +10.0 ps at FF.

The slice's whole sign-off in the same run (11 minutes) ended::

    SIGNOFF PASS pwo_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with setup +1.232 ps at SS, hold +9.929 ps at FF, drop 0.279% on VSS and
0.353% on VDD, 33.56 mW, die 21,275 um2: every recorded figure equals c20's,
and the record check, which compares them with ``runs/signoff.csv``,
passes.

The early views
---------------

The slice's LEF written from its tree stage is the routed slice's file
(make's ``cmp`` ahead of the top's ECO passed): the pins come from the pin
plan, and each of M1 to M7 is already occupied at the tree stage, so each
gets the outline obstruction. The early slow view gave the slice's clock
tree 246.6 ps (max, rise) after its pin.

Top t27
-------

On the early views, at 8 threads beside the slice:

- tree stage: slice pins 301.1 to 308.4 ps (band 260 to 280), top registers
  473.4 to 549.6 ps (band 450 to 530), 3,336 hold buffers (t24: 2,765);
- global route after repair: setup -7.6 ps at SS (TNS -28.4 ps), hold -1.3
  ps at FF, no overflow (t24: -8.4 and -6.2 ps);
- detailed route clean after seven passes (23262 3849 2704 84 9 3 0), at
  21:53.

The ECO read the routed slice's views, at 12 threads. Round 1 repaired slew
on 54 nets (64 buffers) and hold with 2,296 buffers at a 20 ps margin, and
routed every signal net again, clean after eight passes (24369 3791 2758 39
9 9 16 0). Round 2, on that reroute's extraction, found 26 setup endpoints
at -10.7 ps (the root-port address paths through the home hash into
``u_port0.first_home`` and ``second_home``), sized 2 cells and swapped 9
pins to +1.0 ps with no margin, and added 1 hold buffer. Its partial route
stopped on DRT-1231 (``u_port1.slot1_write[567]_reg``) and its retry routed
clean after four passes (374 28 4 0). The final stage then read::

    slow  setup worst    -10.3 ps  total      -57.9 ps
    slow  hold  worst     44.1 ps  total        0.0 ps
    fast  setup worst    150.5 ps  total        0.0 ps
    fast  hold  worst     11.9 ps  total        0.0 ps

The round's route of its touched nets took back what its sizing had
gained: the repaired paths went from +1.0 to -10.3 ps. t25's round 2 had
done the same on a smaller scale (from 0.0 to -3.4 ps).

t27's sign-off
--------------

The top's whole sign-off in the same run (started at 00:06, about 50
minutes, drc 2,903 s of it) ended::

    SIGNOFF FAIL tain_pwo (not signed off): 28 passed; failed: slack,
    clocks; not applicable: frozen, antenna, rebuilt, faults

- slack: ``setup/func/SS: -0.006081 ns (at least 0), rp0_addr[35] to
  u_port0.second_home[0]_reg/D; 6 of 24231 endpoints miss, by 0.02233 ns
  in all``. The path is the port's input budget (0.59 ns after the
  reference register's clock), its port buffer and a hold buffer, four
  XNOR2x2 of the home hash (the last driving 22.8 fF), and the selection
  logic into the register. Hold passes at every corner and mode (+13.9 ps
  at FF).
- clocks: ``slew/func/TT: 60.14 ps (at most 60),
  u_core_reset_sync.stage2_reg/CLK; 1 of 6284 pins over`` (and the same in
  shift mode). That register sits on the branch net
  ``clknet_1_1_0_clktree_registers_1_net`` (driver
  ``clkbuf_1_1_0_clktree_registers_1_net``, BUFx16f), whose other loads are
  ten leaf buffers, a dummy load and ``clktree_far_leaf_2`` 146 um away at
  the die's south edge (read from the final database). Port skew is 29.4
  ps at SS against 58.8 ps.
- drc (0 violations), lvs, routing, ir (1.182% on VSS at slice 3, 1.111%
  on VDD at slice 7, against 1.9%), electrical, power (315.7 mW), goals
  (die 266,350 um2), levels and the function groups passed. record passed:
  ``runs/signoff.csv`` holds t25's top figures, and t27's lie within 2% of
  them (a slack within 2% of the period).

The run's own checks on the same databases: flat timing misses slow func
setup by 2.5 ps (4 endpoints, the same paths) and fast shift hold by 1.0 ps
(2 endpoints); clock insertion 534.4 ps and skew 75.6 ps pass, the top
registers (458.7 to 527.9 ps) meet their band and the slice pins (290.7 to
294.0 ps) and the slices' sinks (172.7 to 240.3 ps after the pin) miss
theirs; SLVT share (2.2% and 1.4%), slice shape, channels (11.664 um), scan
shift at both levels and four-state reset at both levels pass. The power reports (``make power-reports``): standard cells 120.39 mW at
full load, 43.04 mW at quarter load (35.7%, limit 40%) and 11.37 mW in idle
(9.4%, limit 15%), SRAMs 50.32, 16.17 and 4.80 mW as estimates; ``make
power-ratio`` fails, as on t23d, on the two ports' slot 0 clock gates, open
in idle. The hand-off read-back passed its view comparison (the slice's LEF
and slow and fast Liberty are the files that the top's ECO read) and its
flat timing on the handed-off netlists and SPEF gave the figures above.
``make ir-map`` stopped because matplotlib was not installed for the
machine's python3; the make signoff run therefore ended with exit status 2
at 01:40 (own checks and the top's run failed). Installed from PyPI
afterwards, ``make ir-map`` on the run's sign-off results gave both levels'
worst drops as 1.464% (VDD) and 1.461% (VSS) at full load, 1.830% and
1.826% at 1.25 times, against 3%; ``make ir-map-negative`` passed. The
whole run took 5 hours 14 minutes.

What changed for t28
--------------------

A partial round at the top now repairs setup with the 15 ps margin of the
whole-reroute round (``flow/eco.tcl``); the slice's partial round, which
has had no setup endpoint, keeps none. Round 1 does not read that setting,
so t28 is round 2 run again on t27's round-1 database, with the settings
and the 12 threads that make's loop gives it, in a second build folder; a
clean ``make`` with the new script repeats round 1 and then runs this
round.

t28 (started 00:26, 12 threads, scripts of 2d4e809 with the margin in
``flow/eco.tcl``): on round 1's extraction the round repaired 3 slew
misses (3 buffers), then setup from -10.7 ps (26 endpoints) to +6.3 ps by
sizing 22 cells and swapping pins on 31, with 4 endpoints left under the
15 ps margin, and added 1 hold buffer; 152 nets to route. The partial
route stopped on DRT-1231 at ``u_port1.slot1_write[567]_reg/SE``, as t27's
did, and the retry in a session of its own stopped on DRT-1231 again in its
third pass, at ``u_broadcast.bus1_write[482]_reg/D`` (802 and then 263
violations in its first two passes, against t27's 374, 28, 4, 0). The retry
then left round 1's database as the ECO's result, which the flow reads at
-10.7 ps, so t28 gave no database to sign off; no final stage or sign-off
was run on it.

The margin stays in the script: the two runs show that the partial route
moves these paths by 4 to 11 ps. What t28 adds is that a retry can stop on
a second pin without access point, and the ECO then falls back to its
first round without failing the make step. Next: a retry that stops on
DRT-1231 removes that net's wires too and runs again in a new session, and
the ECO step fails if a round's repair is dropped.
