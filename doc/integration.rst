Tain-PWO integration notes
==========================

Tain-PWO is placed once for each root complex of the I/O die, between the
complex's two root ports and its eight LLC banks. It is delivered as one hard
block, ``tain_pwo``, of about 708 x 321 um with the home slices already placed
inside it. The outline is an estimate until the first synthesis fixes the
slice size (see the Tain-PWO plan, section Floorplan). These notes give what
the chip needs around the block. The behaviour at the ports is specified in
the Tain-PWO interface.


Views
-----

``make`` builds both levels to GDS and writes the hand-off views to
``build/handoff/tain_pwo/`` and ``build/handoff/pwo_slice/``. They are build
outputs and are never kept in the repository.

============  ==============================================================
view          file
============  ==============================================================
layout        ``tain_pwo.gds``, with the slices merged in
abstract      ``tain_pwo.lef``
timing model  ``tain_pwo_slow.lib``, ``tain_pwo_typical.lib``,
              ``tain_pwo_fast.lib`` (SS, TT and FF)
netlist       ``tain_pwo.v``
parasitics    ``tain_pwo_slow.spef``, ``tain_pwo_typical.spef``,
              ``tain_pwo_fast.spef``
constraints   ``tain_pwo_func.sdc`` and ``tain_pwo_shift.sdc``
============  ==============================================================

The slice's views have the same names under ``pwo_slice``. The kit has one
extraction model, so the three SPEF files of a level hold the same
extraction. Each timing model is written in a session of its own corner, from
the functional constraints without their driving cell, so the model's arcs
carry no input transition of ours. Timing through the SRAMs rests on the
kit's typical-only views, so every model is an estimate wherever a path
passes through a macro.

``make handoff-check`` reads the views back. It checks that the slice's LEF
and Liberty in the hand-off are the files that the top's timing ECO read,
and it runs flat timing on the handed-off netlists and SPEF.

Clocks and resets
-----------------

=====================  ==============================================================
signal                 requirement
=====================  ==============================================================
``clk``                850 MHz (1.176 ns), 100 MHz in shift
``ring_clk``           100 MHz, asynchronous to ``clk``, also 100 MHz in shift
``rst_n``              low for at least 16 ``clk`` cycles, with both clocks running
``ring_rst_n``         low for at least 4 ``ring_clk`` cycles, with both clocks running
``scan_en``            low in functional mode
=====================  ==============================================================

The root ports and LLC home agents on the block's links must be reset by the
same ``rst_n`` as the block, because their link state leaves reset together
with it. ``ring_rst_n`` can be asserted on its own, and the core keeps running
through it.

The clock insertion delay from the ``clk`` pin to every flop and SRAM is at
most 590 ps, with at most 100 ps of skew. The root ports and LLC banks must be
clocked at the same insertion, because the port budgets below are counted from
the mean clock arrival at the block's port registers.

On the routed top of run t23d with eight slices of run c19c (not signed off,
top without its ECO), flat at SS on the extracted netlists:

==============================  ===================  ==========================
point                           arrival at SS        note
==============================  ===================  ==========================
slice ``clk`` pins              290.1 to 292.9 ps    where the top's tree meets
                                                     each slice
registers inside the slices     462 to 535 ps        172 to 242 ps after the pin
top registers                   466.2 to 542.0 ps    root-port slot registers
                                                     aimed 30 ps early
latest sink, skew               542.0 ps, 79.6 ps
==============================  ===================  ==========================

The root-port and LLC port registers sit within 25.6 ps of their mean
arrival at SS (sign-off's port-skew check). A neighbour that clocks its own
registers at that mean arrival keeps the budgets below as written.


Port budgets
------------

Each budget is the external delay that the chip may use, counted from the
mean clock arrival at the port registers in ``func`` mode. Hold is checked
with zero external delay. Inputs are timed with a ``BUFx4`` driver and
outputs with a 5 fF load.

==============================  ====  ======  =========================================
ports                           dir   budget  meaning for the chip
==============================  ====  ======  =========================================
``rpN_*`` except ``rpN_ready``  in    590 ps  valid at the pin 590 ps after the edge
``rpN_ready``                   out   530 ps  path from the pin to the root port's
                                              register, with its setup
``llcK_*`` inputs               in    420 ps  valid at the pin 420 ps after the edge
``llcK_*`` outputs              out   420 ps  path from the pin to the bank's register,
                                              with its setup
``ring_in``                     in    4 ns    valid at the pin 4 ns after the edge
``ring_out``                    out   4 ns    path to the next node of the ring
==============================  ====  ======  =========================================


LLC home agent
--------------

Every home agent on a block link must keep these rules:

* It sends no grant, recall or credit while ``rst_n`` is low. After reset the
  block holds 8 request credits and 4 write credits for the link.
* It takes every request that it has given a credit for, and returns one
  ``llcK_req_credit`` for each request taken and one ``llcK_wr_credit`` for
  each write-back.
* It grants two open requests to one line in request order, and grants the
  younger one only while the older is granted or after the older one's
  write-back. Each grant lasts until the write-back that carries its own tag.
* It recalls only a granted line whose write-back it has not seen, never in
  the cycle of the grant or before it, and with at most one recall open per
  link. The answer is the write-back if the write is already released, or else
  ``llcK_rtn_valid`` with the tag between 8 and 64 cycles after the recall.
  After a return the block requests the line again with the same tag.
* For full throughput every grant comes at most 104 cycles after its request,
  and every credit at most 3 cycles after its request or write-back. Slower
  agents are served correctly at a lower rate.

The full rules are in the Tain-PWO interface, section LLC links.


Root ports
----------

A root port keeps ``rpN_valid`` and every field stable from the cycle it
raises valid until the write is taken. It must expect ``rpN_ready`` low during
a core reset, until the configuration has been applied after it, and while
the port is disabled in the top's ``CTRL`` register.


Register access
---------------

The ring is eight bits wide on ``ring_clk``, with the top as hop 0 and slices
0 to 7 as hops 1 to 8. A frame is four bytes on consecutive cycles (B0 to B3)
and returns at ``ring_out`` nine cycles after it entered. Idle ring bytes are
0. To access a register:

1. Send B0 with bit 7 set, bit 6 set for a write, and the hop in bits 3:0.
   B1 is the register address (0 to 3), B2 the write data or 0, and B3 is 0.
2. Read the returned frame. B0 has done (bit 5) set, B2 holds the register's
   value after the access, and B3 bit 0 is the acknowledge. B3 bit 1 set means
   the address was above 3 or the register is read-only. A frame that comes
   back with done clear named a hop above 8.
3. After a write to ``CTRL``, allow 12 ``ring_clk`` cycles from the frame's
   last byte before relying on the new value in the core. A ring reset that
   reaches the node first stops the write, even if its frame comes back
   acknowledged. A status read is at most 12 ``ring_clk`` cycles old.

Two examples follow, in hexadecimal, where nn is the count that was read.

=========================================  ===============  ===============
access                                     sent             returned
=========================================  ===============  ===============
disable ``rp1`` (write 0x01 to top         C0 01 01 00      E0 01 01 01
``CTRL``)
read ``UE_COUNT`` of slice 5 (hop 6)       86 03 00 00      A0 03 nn 01
=========================================  ===============  ===============

After ``ring_rst_n`` rises the first byte of a frame must arrive on the fourth
``ring_clk`` edge or later. The register map is in the Tain-PWO interface,
section Register ring.


Placement at chip level
-----------------------

* The LLC banks abut the block's outer edges. Banks 0 to 3 sit along the
  south edge and banks 4 to 7 along the north edge, both from west to east,
  so that each bank is beside its own slice.
* The root ports connect on the west edge, and their 590 ps budget assumes
  that they sit across the die.
* The ``clk`` pin is on the south edge at the centre of the block, between
  the LLC ports of slices 1 and 2.
* ``scan_in`` and ``scan_out`` are on the west edge, since every chain ends
  in slice 4 at the west end of the north row. ``ring_in`` is on the west
  edge and ``ring_out`` on the east edge.
* The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so
  chip signals route around it.
* Bumps on a 50 um pitch cover the whole block for both rails.


Power
-----

The block has one supply, ``VDD`` at the kit's 0.7 V, and its ground
``VSS``, in a single voltage domain. Both are block pins on the M9 straps of
the top's mesh, which alternate VDD and VSS under every bump column, so each
bump of the 50 um grid lands on a strap of its own rail. Below the mesh, M8
straps reach each slice's M7 supply straps, and each slice feeds its SRAMs'
M4 supply pins from its own M5 straps. The drop analysis takes every bump as
an ideal source, so the drop in the bumps and the package belongs to the chip.

The static drop on each rail is limited to 3% of the supply at 1.25 times
full-load power, where full load is the bench's sustained run (derived in the
Tain-PWO plan, section Power). Sign-off analyses the drop at the sustained
run's own power, so the limits of each level are held as shares at that
power. The two levels' drops add, because a slice's grid hangs from the
top's.

=========  =======================  ==============================
level      drop limit at full load  the same at 1.25 x full load
=========  =======================  ==============================
top        1.9%                     2.375%
slice      0.5%                     0.625%
together   2.4%                     3%
=========  =======================  ==============================

The 32 SRAMs are the kit's fake macros, and their views are typical-only, so
every SRAM power figure and any drop that includes their current is an
estimate. For the drop analysis the slice's sign-off limits give every SRAM
3.0 mW, its enabled power, whatever the workload does. The power reports count
SRAM cycles instead. An SRAM cycle is enabled when an enable of a port
(``ce_in``, or ``ren_in`` and ``wen_in`` of the register file) is high at a
rising edge of that port's clock pin, and every other ``clk`` cycle of the
window, gated ones included, is disabled. Enabled cycles are priced at 3.0 mW
and disabled ones at 0.15 mW. For example, an SRAM enabled in half of the
cycles draws 0.15 + 2.85 x 0.5 = 1.575 mW. The reports leave out the SRAM
power of the kit's Liberty.

Power is reported at three loads, each from its own bench run:

=========  ==========  ======================================  ==================================
load       bench run   traffic                                 limit on standard-cell power
=========  ==========  ======================================  ==================================
full       sustained   both root ports at the sustained rate
quarter    quarter     one root port at half rate              40% of full load
idle       idle        clocks running, every SRAM enable low   15% of full load
=========  ==========  ======================================  ==================================

``make power-reports`` runs the three benches at gate level on the routed
netlists of both levels, takes each run's activity over its steady window,
and analyses power with OpenSTA at the typical corner with the extracted
parasitics of both levels. ``POWER_RUN_NAME`` names the physical run that
made the netlists. The reports are written to ``build/power_reports/``:

=================  ==================================================================
file               contents
=================  ==================================================================
``LOAD.rpt``       one for each of full, quarter and idle: run, commit, netlists and
                   window; standard cells as clock network, registers, combinational
                   and leakage; enabled and disabled SRAM cycles and their power; the
                   idle and quarter-load ratios
``check.txt``      every report complete, parasitics read, idle with no enabled SRAM
                   cycle, and both ratios within their limits
``excerpt.rst``    a table of the three loads for these notes, naming its run and
                   commit
=================  ==================================================================

``make ir-map`` reads the sign-off runs' voltage files of both levels (from
``build/signoff_runs``, or another checkout's through ``IR_RUNS``) and
writes a drop map for each rail and level to ``build/ir_map/``, with the worst
pin of each and the two levels' sum at 1.25 times full load against the 3%.

The figures below come from the routed top of run t27 with eight slices of
run c21, from the clean ``make signoff`` at commit 2d4e809 (the slice signed
off; the top failed sign-off on setup -6.1 ps and one clock pin's slew).
Power is at the typical corner, from each bench run's gate-level activity
with extracted parasitics, as written by ``make power-reports`` in that run.
SRAM power is an estimate.

=======  =============  =========  =============  =======  ======  ========  ========
load     clock network  registers  combinational  leakage  cells   SRAMs     to full
=======  =============  =========  =============  =======  ======  ========  ========
full     20.10 mW       34.03 mW   65.62 mW       0.64 mW  120.39  50.32 mW
quarter  11.83 mW       12.96 mW   17.54 mW       0.70 mW  43.04   16.17 mW  35.7%
idle     6.22 mW        4.36 mW    0.02 mW        0.76 mW  11.37   4.80 mW   9.4%
=======  =============  =========  =============  =======  ======  ========  ========

In idle the slot 0 clock gates of both root ports stay open, because their
enable follows the port's ready, so 2 of the 216 clock gates clock at full
rate.

Static drop at the sustained run, from sign-off's per-pin results of the
clean run's slice (c21) and top (t27), drawn by ``make ir-map``:

=========  ========  ========  ========================================
level      VDD       VSS       worst point
=========  ========  ========  ========================================
pwo_slice  0.353%    0.279%    the check-bit register file (101.8, 16.1) um
tain_pwo   1.111%    1.182%    the M7 supply pins of slices 7 and 3
together   1.464%    1.461%    1.830% and 1.826% at 1.25 times full load
=========  ========  ========  ========================================

Scan
----

Each level has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``),
shifted at 100 MHz with ``scan_en`` high and one test clock on both clock
ports. At the top, chain k runs through the top's own segment k and then
through chain k of every slice in a snake along the spine: slices 0 to 3
west to east, then slices 7 to 4 east to west. A ``DLLx1`` lockup latch
(``scan_lockup_*``) sits wherever a chain changes clock tree, at the step
from the top's segment to slice 0 and between slices. The scan flop
``SDFHx1`` has only a QN output, so every chain inverts at each flop and the
pattern generator must count the inversions. The chains' lengths and order
are checked by ``make scan-shift``, which shifts a pattern through every
chain of both levels' final netlists.


Status
------

At this point nothing is signed off. The README holds the current status of
every level and target.
