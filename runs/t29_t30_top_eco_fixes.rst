Top runs t28b, t29 and t30 on slice c21: the ECO retry chain, the ring clock's lag, hold chains off the home hash, and later clocks for the home registers
=====================================================================================================================================================

All three runs are top runs on slice c21 (the clean ``make signoff`` at
2d4e809, SIGNOFF PASS), started by hand with make's settings in build
folders copied from that run. The slice was not run again: its stages'
checksums changed with ``flow/setup.tcl`` (a new optional argument of
``bypass_hold_buffers`` that the slice's calls do not pass), so make was
told to treat the slice's views, netlist, SPEF and GDS as up to date (``-o``),
and the top's floorplan, power grid and placement, whose scripts read the
same procedure file but do not call it, kept t27's databases with their
checksums written again. Nothing here comes from a clean checkout; a clean
``make signoff`` of the commit that holds these scripts has not been run.

t28b: the retry chain on t28's stopped round
--------------------------------------------

t28 had repaired the top's second ECO round on t27's first-round database
with a 15 ps setup margin (+6.3 ps in the flow), and its partial route and
then its retry stopped on DRT-1231; round 1's database stood. With the new
``flow/eco_retry.tcl`` (99590dc) the same retry database was routed again
at 6 threads:

- retry 1 stopped on DRT-1231 at ``u_broadcast.bus1_write[482]_reg`` in its
  third pass (802 46), as t28's had; the wires of that cell's five nets were
  removed and retry 2 started in a session of its own;
- retry 2 routed clean after four passes (815 49 26 0).

The final stage and sign-off's slack and clocks checks on that database
gave setup -8.9 ps at SS on 5 endpoints (``rp0_addr[32]`` into
``u_port0.second_home[0]_reg``, with a 20 ps hold buffer ``hold35115``
between the port and its port buffer) and hold +13.9 ps at FF, and the
clock slew of t27 (60.14 ps at TT), which t28b's tree stage still had. A
15 ps margin alone does not hold these paths through the routes after it.

t29: tree stage to detailed route
---------------------------------

Scripts of 99590dc, at 8 threads, from t27's placement:

- tree stage: two registers on branch nets moved to leaves (8 far or
  branch-net registers moved to a nearer leaf, 7 given a leaf of their
  own); the ring clock at the slice pins went from 6.4 ps ahead of the core
  clock to 43.4 ps after it with two delay buffers at the ring port (298.4,
  322.7 and 348.2 ps against 304.8 ps; the stop is 20 ps after); 3,331 hold
  buffers; 83 hold chains moved behind their port buffer and 28 loads moved
  ahead of hold buffers; slice pins 301.1 to 308.4 ps and top registers
  473.4 to 549.6 ps, as in t27;
- global route after repair: setup -6.2 ps at SS (TNS -17.0 ps, root-port
  address paths into ``u_port1.second_home``), hold -2.3 ps at FF, no
  overflow (t27: -7.6 and -1.3 ps);
- detailed route clean after seven passes (23227 3577 2574 77 25 25 0).

t29's ECO was stopped in its first round, once the next change (b6bff5c)
was written; t30 is its ECO with that change.

t30: ECO and sign-off
---------------------

Scripts of b6bff5c, at 12 threads, on t29's routed database:

- round 1 (every net routed again): 27 registers on five leaves got a
  BUFx4 on their clock (``skew_late_registers``: the ports' home registers
  with setup from -5.6 to +14.1 ps, and ``u_allocator.order_slot[0]_reg``;
  each one's outputs keep 108.9 ps or more); slew repair 67 buffers and 72 cells sized;
  setup repair of 16 endpoints to the 15 ps margin; 2,327 hold buffers; 17
  hold chains moved behind their port buffer; the reroute clean after
  eight passes (24157 3670 2609 51 7 6 6 0);
- round 2 began at setup -238.8 ps at SS: one of round 1's moved chains,
  ``hold42720`` (HB4xp67), now drove 20.75 fF on ``rp1_valid`` with 486 ps
  of slew. Its design repair (10 slew violations, 8 cells sized, 3
  buffers) mended it, setup repair took 8 endpoints to +16.3 ps, and 3
  hold buffers went in; the partial route of 112 nets was clean after four
  passes (629 28 17 0), with no DRT-1231;
- final stage: setup +7.9 ps at SS, hold +10.8 ps at FF; standard cells
  6,690.7 um2 (67.1% of the core with the slices).

Sign-off of t30, whole run with the pending rows ``tain_pwo:slack`` and
``tain_pwo:clocks`` taken out (a first whole run with them in was stopped
once the slack check alone had passed and asked for its row to go):

    SIGNOFF FAIL tain_pwo (not signed off): 27 passed; failed: clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

(37 minutes, ended at 07:33 UTC). The failed items:

- clocks: port skew 64.9 ps at SS against 58.8 ps on 7 of 2,848 port
  registers (``u_port1.second_home[0]_reg/CLK`` at 526.6 ps, mean 461.7
  ps), from the later clock that this run's ECO gave the home registers;
  clock slew 63.98 ps at TT against 60 ps on
  ``u_core_reset_sync.stage2_reg/CLK``, which still sits on the branch net
  ``clknet_1_1_0_clktree_registers_1_net`` (12 loads): the tree stage's
  branch-net move of P17 did not take it, since the tree stage's own
  database already shows it there, for a reason not found yet;
- electrical: slew 326.9 ps at FF against 320 ps on 11 pins of one net
  (below);
- record: setup slack +5.6 ps against the -27.9 ps of ``runs/signoff.csv``
  (t25's figures), outside 2% of the period; the file is to be renewed by
  a ``--record`` run on a top that passes.

Passed among the 27: slack (setup +5.6 ps at SS on
``rp1_addr[33]`` into ``u_port1.second_home[3]_reg``, hold +10.9 ps at FF,
both modes), drc (2,243 s), lvs, routing, ir, power (315.6 mW), grid,
macros, gatesim, mutants, goals and levels.

The electrical miss is one net, ``net37583`` (a reset copy's fanout to
sixteen ``ack_vec`` gates and ``g_slice_reset[6].core_copy_reg``), driven
by ``wire37593`` (BUFx16f, 17.7 ps at its output): 326.9 ps at its far
loads at FF against 320 ps, 314.7 ps at SS. An OpenROAD session with the
fast corner alone on the final database and SPEF reads the same 326.9 ps,
so the flow's own parasitics show it. ``repair_design -slew_margin 10``
in a session with both corners and the final SPEF, as the ECO runs it,
lists the same eleven pins, resizes one cell and leaves the slew at 326.9
ps: at the far loads the slew is the wire's own, which sizing does not
change. The next step is a buffer on the wire (at the top the global-route
stage's ``repair_design`` already takes ``-max_wire_length 120``; the ECO's
does not) or a split of the net's loads.

Own checks on t30 and c21 (``make targets`` and ``make scan-shift
reset-xsim`` in the same build folder):

- flat timing (``make flat-timing``), every mode and corner met: slow func
  setup +7.1 ps and hold +27.6 ps, slow shift hold +28.2 ps, fast func
  setup +165.2 ps and hold +8.7 ps, fast shift hold +8.7 ps (t27: slow
  func setup -2.5 ps, fast shift hold -1.0 ps);
- clock insertion (``make clock-insertion``): 563.5 ps to the latest of
  94,554 sinks (at most 590) but skew 102.6 ps (at most 100), the latest
  sinks being the home registers that the ECO clocked later
  (``u_port1.second_home[0]_reg`` and its neighbours); top registers 460.9
  to 563.5 ps (450 to 530), slice pins 289.9 to 292.8 ps (260 to 280),
  each slice's sinks 172.7 to 240.3 ps after its pin (190 to 240): fails;
- SLVT share: slice 2.2%, top 0.9% (404 of 44,336 cells); slice shape
  55.8% and 1.407:1; channels 11.664 um: pass;
- scan shift: the slice's 8 chains in 2,966 cycles and the top's 8 chains
  through the slices in 23,940 cycles; four-state reset at RTL, the slice
  netlist and the top netlist: pass.

The power reports, the power ratio, the hand-off read-back and the drop
maps were not run on t30.
