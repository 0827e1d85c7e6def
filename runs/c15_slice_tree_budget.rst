Slice clock tree to the insertion budget
=======================================

Run c15 took the slice from synthesis to the end of its tree stage
(``make build/pwo_slice/5_cts.odb``, 4 threads) on the RTL of commit bee2204,
first with the old tree script and then with the new one. The budget gives
the slice 190 to 240 ps at SS from its clock pin to every flop and SRAM,
counted from the earliest cell that the pin drives. All figures below are at
SS on placement parasitics with clock wires at M5's resistance.

Before
------

The old script let the tree builder take every clock net at once. It built
an H-tree of three levels on the pin's net and then padded the short gated
branches with delay buffers ahead of their gates, so the write-back gates
were clocked at up to 221 ps and their trees sat on top of that::

  clkbuf_0_clk                   BUFx12f    34.6    65.6 ps
  clkbuf_1_0__f_clk              BUFx12f    67.3    90.1 ps
  clkbuf_leaf_2_clk              BUFx12f    93.1   118.4 ps
  delaybuf_7_clk ... _6_clk      5 x BUFx12f       120.2 to 220.3 ps
  u_writeback.u_syndrome_gate    ICGx1     220.8   253.4 ps
  clkbuf_0 .. clkbuf_far         3 levels  253.8 to 356.2 ps

  FAIL  slice sinks: 11049 pins, 272.8 to 328.5 ps, skew 55.7 ps (floor 190, ceiling 240)

Cause and fix
-------------

Every level costs 25 to 40 ps at SS, so the sinks were late because of
depth (12 levels on the longest path), not wire. The gates themselves were
slow where the pin's net reached them with a slow edge (an ICGx1 took 50 to
58 ps there and 35 ps behind a buffer).

The new script builds the part above the gates itself. The pin drives two
SLVT BUFx24 roots, one among the gates of each half, and every gate on the
pin hangs on its half's root alike. The builder then grows a tree only below
each gate and below a root buffer for the free registers (``-clk_nets``), in
SLVT BUFx12f and BUFx16f with clusters of up to 30 sinks, so a 707-flop
queue entry is three levels deep. The gates are sized up to ICGx3 in place.
A register left more than 25 um from its leaf moves to a nearer leaf of the
same tree, or gets a leaf of its own from its old leaf's input, instead of a
buffer below the leaf (49 such buffers had put the latest sinks 25 ps late).
Delay ahead of the earlier groups (BUFx2, 30 of them) brings each group's
mean arrival to the latest group's first mean. Trunk nets get twice the
width and spacing on M4 to M6 after repair.

We tried two steps on the way that did not hold. One root buffer at the pin
clocked the south write-back gates at 104 ps, and one at the centre of all
gates gave 207.5 to 256.3 ps. A delay target that followed the latest group
crept up by about 12 ps a round (BUFx4 delay loaded the roots more than the
gates did), so the target is now fixed at the first mean.

After
-----

From ``reports/5_cts_tree.txt`` and ``reports/5_cts_clock.txt``::

  clkroot_north                  BUFx24 SL  41.5    79.6 ps
  clkdelay_4, clkdelay_19        2 x BUFx2         81.3 to 128.3 ps
  u_queue...g_entry[3] gate      ICGx3     128.6   160.1 ps
  clkbuf_0 .. clkbuf_leaf_4      3 x BUFx16f SL    160.6 to 273.9 ps

  PASS  slice sinks: 11049 pins, 201.5 to 237.8 ps, skew 36.3 ps (floor 190, ceiling 240)
  after repair:      11049 pins, 200.4 to 236.7 ps, skew 36.3 ps

=====================================  ==================  ==================
slow corner, from the clock pin        before              after
=====================================  ==================  ==================
levels on the longest path             12                  7
insertion at the tree stage            272.8 to 328.5 ps   201.5 to 237.8 ps
skew at the tree stage                 55.7 ps             36.3 ps
insertion after repair                 267.7 to 327.1 ps   200.4 to 236.7 ps
clock gates' clock arrival             122 to 221 ps       102 to 168 ps
root-gate enable slack, tree stage     -30.8 ps            -1.0 ps
root-gate enable slack, after repair   +15.3 ps            +62.3 ps
setup / hold after repair (SS, FF)     +15.8 / +4.7, +6.4  +17.6 / +9.7, +6.1
hold buffers                           769                 292
delay buffers ahead of gates           18 (builder's)      30 (BUFx2)
=====================================  ==================  ==================

Gate arrivals count from the port, the other insertion figures from the
earliest cell that the pin drives (27.7 ps after the port before, 41.5 ps
after, with the SDC's BUFx4 driving the pin's net to two roots).

Not checked
-----------

Nothing after the tree stage has run: no global or detailed route, no
extraction, abstract or sign-off. The trunk rule has not met a router or
the global-route stage's repair, which stopped on such wires before
(ODB-0445). The SLVT buffers (about 550) count in the SLVT share and in
idle power, neither of which was measured. The top's tree stage has not run
on this slice. It takes the slice pin at the macro's pin, while the flat
check takes it at the first cell inside, which is 28 to 42 ps later here,
so the top's aim at the slice pins needs that allowance. The make rule of
the tree stage does not list ``scripts/clock_insertion.tcl`` among its
inputs, so a change there alone does not rerun the stage.
