Power reports on the synthesis netlists
=======================================

No routed top of the revision exists yet, so we ran ``make power-reports``
once on the synthesis netlists of both levels (RTL of eff6973, scripts of
1cb26d0), without parasitics, to see the whole chain work: the gate-level
bench for each load, the activity and SRAM cycle count, OpenSTA at the typical
corner, the reports and their check.

.. code-block:: text

   make power-reports TOP_NETLIST=build/tain_pwo/1_synth.v SLICE_NETLIST=build/pwo_slice/1_synth.v \
     TOP_SPEF= SLICE_SPEF= POWER_RUN_NAME=synthesis POWER_JOBS=3

All three benches passed at gate level, the sustained run at 1,996 writes per
1,000 cycles, and every pin of both levels took simulated activity. The
excerpt the reports wrote, in mW:

=======  =============  =============  =========  =============  =======  =====  ================  =================
load     bench run      clock network  registers  combinational  leakage  cells  SRAMs (estimate)  ratio to full
=======  =============  =============  =========  =============  =======  =====  ================  =================
full     ``sustained``  2.37           25.62      15.33          0.09     43.42  50.32
quarter  ``quarter``    1.02           9.96       4.44           0.10     15.51  16.17             35.7% (limit 40%)
idle     ``idle``       0.16           3.19       0.02           0.10     3.47   4.80              8.0% (limit 15%)
=======  =============  =============  =========  =============  =======  =====  ================  =================

These are not the design's figures. The netlists have no clock tree, so the
clock network is only the clock gates, and without parasitics no wire is
charged. They go in no table of the README.

The SRAM count is what the reports add. At full load 31,944 of 64,000 SRAM
cycles were enabled, close to the half that the plan assumes for the drop
analysis (section Power), at quarter load 5,583 of 44,800, and at idle none
of 48,000, because every slice's root gate stops the SRAM clocks. The SRAM
power in the kit's Liberty hardly follows the load, since it is mostly the
clock pin's:

=========  =========================  ===========================
load       Liberty, OpenSTA (mW)      counted cycles (mW)
=========  =========================  ===========================
full       60.06                      50.32
quarter    59.82                      16.17
idle       4.12                       4.80
=========  =========================  ===========================

The reports' check passed 26 items and failed 3, one for each load, on the
missing parasitics, as it must. ``make power-ratio`` on the same runs passed
24 items and failed one. In idle the ports' slot 0 gates
(``u_port0.u_slot0_gate`` and ``u_port1.u_slot0_gate``) clock at 5.55e8
toggles a second, a third of ``clk``'s rate. Their enable is the port's
ready with slot 0 selected (``slot_load[0]``), not the incoming valid, so an
idle port does not close them. This is not yet seen on a routed top.

Runtimes with three threads: simulation build 690 s, benches 57, 17 and 9 s,
activity 124, 27 and 9 s, and power 107, 124 and 133 s (full, quarter, idle).
