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
* For full throughput every grant comes at most 96 cycles after its request,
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
   last byte before relying on the new value in the core. A status read is at
   most 12 ``ring_clk`` cycles old.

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

The power figures come from the bench's sustained, quarter and idle runs on
the routed top. SRAM power rests on typical-only views and is an estimate.

==============  ==============  ================  ==================  ==================
load            bench run       standard cells    SRAMs               ratio to full load
==============  ==============  ================  ==================  ==================
full            ``sustained``   not yet measured  not yet measured
quarter         ``quarter``     not yet measured  not yet measured    not yet measured
idle            ``idle``        not yet measured  not yet measured    not yet measured
==============  ==============  ================  ==================  ==================

The static IR drop per rail at 1.25 times full load is also not yet measured.
The limits are given in the Tain-PWO plan, section Power.


Status
------

At this point nothing is signed off. The README holds the current status of
every level and target.
