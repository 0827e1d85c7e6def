Slice clock tree measured from the pin
======================================

Run c17 reran only the slice's tree stage, on c16's placement
(``build/pwo_slice/4_place.odb`` and ``1_synth.v``). Each attempt ran
``flow/slice_cts.tcl`` or a changed copy of it in ``openroad`` at 3 threads,
and no ``make`` target was used. The budget puts every slice sink 190 to 240
ps after the slice's clock pin at SS. All figures are at SS on placement
parasitics, with clock wires at M5's resistance, and come from
``reports/5_cts_tree.txt`` unless marked as after repair.

No attempt got inside the band, so ``flow/slice_cts.tcl`` is unchanged. The
best attempt (g below) read the sinks 203.3 to 246.2 ps after the pin. The
attempts' reports were kept under ``build/`` and are not committed.

Where c16's time went
---------------------

The first attempt reran c16's script unchanged and gave c16's figures again
(238.2 to 290.6 ps, 52.4 ps of skew). Its latest sink, cell by cell::

  clk pin to clkroot_north/A        wire and port driver      0.0    49.0 ps
  clkroot_north                     BUFx24 SL                49.0    92.5 ps
  u_queue...g_entry[4] gate         ICGx3 R                 101.8   143.2 ps
  clkbuf_0                          BUFx16f SL              143.8   167.1 ps
  clkbuf_1_0_0                      BUFx16f SL              172.6   206.3 ps
  clkbuf_leaf_3                     BUFx16f SL              227.2   262.0 ps
  clkbuf_far_210484                 BUFx6f L                268.3   290.6 ps

We found three causes:

* The SDC's BUFx4 drives the pin's net to both roots, 40 um of wire to the north root and 110 um to the south one. The roots therefore see the clock 49 ps after the pin, and with a slow edge.
* The RVT ICGx3 takes 41 ps to drive one buffer input.
* Four queue registers were moved to a leaf that lies under 25 um from them when measured at the leaf's corner, but over 25 um when measured at its output pin. ``buffer_far_sinks`` then gave each of them a buffer of its own below that leaf, which is a level deeper and 28 ps later than the other sinks. These four registers set the maximum of c16's spread.

The level balancing also overshoots. It adds one BUFx2 (LVT, 33 ps) to every
group that is more than 10 ps short of the target, so the latest group mean
finished 7 to 9 ps above the target.

Attempts
--------

Attempts a to e stopped after the tree report. Attempts f to o ran the whole
stage, including repair.

=======  ==================================================  ==================  =======  ======
attempt  change                                              sinks from pin      skew     levels
=======  ==================================================  ==================  =======  ======
c16      none (rerun)                                        238.2 to 290.6 ps   52.4 ps  6
a        SLVT BUFx24 at the pin, feeding both roots          227.1 to 278.5 ps   51.3 ps  7
b        a, leaf clusters of 40 within 50 um                 222.2 to 293.8 ps   71.6 ps  8
c        a, SLVT ICGx3 gates                                 209.3 to 260.6 ps   51.3 ps  7
d        c, BUFx16f and BUFx24 in the builder's trees        218.2 to 288.2 ps   69.9 ps  8
e        c, north gates straight on the pin buffer           255.1 to 305.5 ps   50.4 ps  10
f        c, leaves measured at their output pin, SLVT        209.3 to 259.0 ps   49.7 ps  7
         free root
g        f, SLVT BUFx2 delay, SRAM leaf fed a level higher   203.3 to 246.2 ps   42.9 ps  6
h        f, SLVT BUFx2 delay, SRAM leaves a BUFx24 SL        209.3 to 256.1 ps   46.7 ps  7
i        g, far-register leaf halfway to its feed            203.3 to 248.3 ps   45.0 ps  7
j        i, registers over 20 um (not 25) from a leaf moved  208.7 to 254.6 ps   45.9 ps  7
k        g, far-register leaf (BUFx12f SL) at most 20 um     203.3 to 254.0 ps   50.7 ps  6
         from its register
l        k at 15 um, BUFx16f SL                              203.3 to 259.7 ps   56.4 ps  6
m        g, far-register leaf a BUFx12f SL                   209.3 to 254.4 ps   45.0 ps  6
n        m, fed from a level higher                          185.2 to 264.1 ps   78.9 ps  7
o        g, far-register leaf a BUFx2 SL                     209.3 to 254.2 ps   44.8 ps  6
=======  ==================================================  ==================  =======  ======

The pin buffer alone gained 11 ps. The port's BUFx4 now drives one input,
which it reaches at 6 ps, but the pin buffer (25.6 ps) and the wire behind
it take most of that time back. The north root's input is at 45.4 ps against
49.0 ps, and the root itself is 7 ps faster on the sharper edge. The SLVT
gates gained 18 ps, and measuring leaves at their output pin removed the four
extra buffers. In f the latest sink was an SRAM (``u_ram_data.u_low`` at
259.0 ps), whose leaf hung on the registers' leaf input and added its own
20 ps of wire. In g the SRAM leaves hang a level higher and the root gate's
group starts at 203.3 ps, and the SLVT BUFx2 kept the latest group mean
within 6 ps of the target. This SRAM fix is fragile. In o the balancing put
a delay buffer ahead of the root gate, the SRAM leaf then hung on the first
net below that gate, and ``u_ram_data.u_low`` came last again at 254.2 ps
after 47 ps of wire.

Why g still misses
------------------

Every group mean in g lies between 221 and 236 ps, but a few registers far
from their own gate's tree sit over the ceiling. One is
``u_writeback.llc_wr_tag[4]_reg`` at 246.2 ps, and several queue registers
are at up to 242.5 ps. Each of them gets a leaf of its own beside it, fed
from its old leaf's input::

  clkbuf_1_0__f_u_writeback.output_clk  BUFx16f SL   149.1   179.3 ps
  clkbuf_far_leaf_13                    BUFx6f L     214.6   246.1 ps

Of this path, 35 ps is the wire to the register and 31 ps is the weak leaf
driving it. A stronger leaf (m, k, l) loads that long wire with more input
capacitance and is later. A leaf moved toward its feed (i, k) leaves the
register beyond 25 um, so ``buffer_far_sinks`` adds a level again, and feeding
the leaf a level higher (n) spreads the padding too much. The cause is the
placement of these registers, about 60 um from the rest of their gate's
registers, and the tree stage cannot remove it without adding a level.

Figures
-------

====================================  ===================  ===================
                                      c16                  g
====================================  ===================  ===================
levels on the longest path            6                    6
sinks from the pin, tree report       238.2 to 290.6 ps    203.3 to 246.2 ps
skew, tree report                     52.4 ps              42.9 ps
sinks from the pin, after repair      not recorded         202.1 to 245.0 ps
root-gate enable slack, tree report   +7.0 ps              +46.0 ps
setup SS after repair                 +17.8 ps             +16.3 ps
hold SS / FF after repair             +5.1 / +3.4 ps       +7.5 / +3.9 ps
hold buffers                          404                  407
delay buffers                         23                   25
====================================  ===================  ===================

The c16 figures after repair are from that run's record. Our rerun of c16's
script stopped at the tree report.

Not checked
-----------

Nothing after the tree stage has run on any attempt. We did not run global
or detailed route, extraction or sign-off. ``build/pwo_slice/5_cts.odb`` now
holds attempt f, not the committed script. The pin buffer changes where the
flat check (``scripts/clock_insertion.tcl``) takes the slice pin, because
that check still counts from the earliest cell that the pin feeds, as the
plan's budget section also does. The pin buffer moves that point from the
roots (49 ps inside) to 6 ps inside, so the top's slice-pin figures would
drop by about 43 ps for the same trunk. This conflict between the two
definitions is still open. Attempts c and later add about 26 SLVT clock gates
and more SLVT buffers, whose leakage was not measured.
