Tain-PWO plan
=============

Tain-PWO sits behind the two root ports of one PCIe root complex and puts
their posted writes into one global order before they reach the eight
last-level-cache (LLC) banks. A write gets a sequence number at the top, waits
in the home slice that its address hashes to until the LLC home agent of that
slice grants ownership of the line, and is released once every older write has
its grant too. Released writes go to the bank in sequence order, with their
data corrected. Because ownership is requested for many lines at once and only
the release is serial, the unit keeps up with two Gen5 x16 ports offering a
64-byte write each every cycle, and every write is still strongly ordered. The
I/O die has four root complexes, and each has its own Tain-PWO.

The block is built in two levels in ASAP7 at 850 MHz. The home slice is
hardened once and placed eight times. The top contains the root-port
registers, the sequence allocator, the release sequencer and the spine that
joins them to the slices. What can be seen at the ports and registers is
specified in the Tain-PWO interface. This document explains how the unit is
built and where its sizes and margins come from.

=========================  ===================================================
item                       name
=========================  ===================================================
top level                  ``tain_pwo``
home slice                 ``pwo_slice``, placed as ``u_slice0`` to
                           ``u_slice7``
core clock                 ``clk``, 850 MHz (1.176 ns)
ring clock                 ``ring_clk``, 100 MHz, asynchronous to ``clk``
resets                     ``rst_n`` (core) and ``ring_rst_n`` (ring), active
                           low, asynchronous at the top ports
modes                      ``func``, and ``shift`` (one 10 ns clock on both
                           clock ports, ``scan_en`` high)
window depth               ``WINDOW_DEPTH``, 256 (128 is also accepted)
sustained-run figure       ``FIGURE writes_per_kcycle N``, read by sign-off as
                           ``bench_writes_per_kcycle``
=========================  ===================================================


Top pipeline
------------

A write passes four steps at the top.

1. Each root port lands in an input register at the west edge, with a
   one-entry skid register behind it. ``rpN_ready`` comes straight from a flop,
   so it never depends on the address that is being offered.
2. The allocator stamps up to two writes a cycle in arrival order. A write is
   stamped when the window has room (its sequence number is below
   ``rel_ptr + WINDOW_DEPTH``) and the top holds a credit for the queue bank
   it will enter in its home slice. The older write goes on bus 0 and the
   younger on bus 1, except that the oldest goes alone on bus 1 when bank 0 of
   its slice has no credit. If a write cannot be stamped, every younger write
   waits behind it.
3. The stamp hashes the line address to a slice (the XOR fold given in the
   Tain-PWO interface, section Home slice and hashing) and loads the broadcast
   register. The data bits of both buses go to all eight slices, and each slice
   gets its own valid bit, so only the home slice takes the write. The
   broadcast register at the west end drives slices 0, 1, 4 and 5. A second
   register stage at the centre of the spine, beside the release sequencer,
   drives slices 2, 3, 6 and 7 one cycle later (see `Broadcast stage`_).
4. The release sequencer at the centre of the spine registers the eight
   ``ack_vec`` words, ORs them and moves ``rel_ptr`` past the run of committed
   entries, at most 32 a cycle.

The top's registers with the same value are kept apart in synthesis. Yosys
merges registers whose inputs are equal, and a kept net alone does not stop
it, so the synthesis script gives the keep attribute of an RTL net to the
register that drives it. This keeps the reset copies of each slice, the ring
node's reset copy, and the pointer register with its two spine copies.

Arrival order is strict across both ports, and ``rp0`` is older when both
offer in one cycle. Take rp0 offering A (home slice 3) and rp1 offering B in
cycle 10, with slice 3 out of queue credits. B is younger than A, so B waits
even though its own slice has room. If B were stamped first and a later write
C from rp1 to the line of A slipped ahead of A, the LLC would end up with the
data of A where arrival order puts C. Holding the younger writes cost 0.003
writes a cycle in the cycle model that we wrote for the plan.


Home slice
----------

The slice holds each of its writes from arrival to write-back.

1. The input queue has two banks of ``QUEUE_DEPTH`` (5) entries, one bank for
   each bus, in flops behind per-entry clock gates. It drains the older of the
   two heads, one write every other cycle, and returns one ``queue_credit``
   for each write drained. Draining the oldest first means that the oldest
   unreleased write can always reach a buffer slot, so slots taken by younger
   writes cannot block release.
2. The ownership request leaves as the write arrives, one a cycle in stamp
   order, whether or not the write then waits in the queue. This keeps the
   queue wait out of the round trip.
3. On an even cycle the drained write takes a free slot. Its data (512 bits)
   and check bits (64) go into the data buffer, and its header (address,
   attributes, mask and slot number, 128 bits) goes into the window at its
   sequence index. If that index is still held by the write 256 sequence
   numbers earlier, the write waits at the head of the queue until the older
   one's header has been read for its write-back.
4. Each window index keeps four bits in flops: the wrap bit of its stamp,
   committed, released and early. A grant sets committed. A grant whose write
   is still in the queue sets early instead, and early turns into committed
   when the write reaches the window. As the slice's pointer passes an entry,
   committed is cleared and released is set. ``ack_vec`` reports only entries
   whose wrap bit matches, and write-back tests released, so we never compare
   sequence numbers that are more than half the sequence space apart.
5. An order FIFO of the slice's own sequence numbers gives the next write to
   write back once its entry is released. On odd cycles the slice reads the
   header and then the slot, corrects each 64-bit word (Hsiao (72,64), a
   double error sets the poison bit of that word) and sends the line on
   ``llc_wr_*`` when it holds a write credit. The window index is freed as
   soon as the header has been read, and the slot once the data has been
   read.

A slice accepts at most one write every other cycle because the single-port
SRAMs alternate write and read cycles. At two writes a cycle spread over eight
slices each slice sees a quarter of a write a cycle on average, and the queue
takes up the bursts. The planning cycle model (strict arrival order, credits
back after three cycles) gave 1.989 writes a cycle with four entries a bank
and 1.999 with five. The reference model, with the broadcast stage and its
longer credit loop for slices 2, 3, 6 and 7, gives 1,998.7 writes per 1,000
cycles at five entries and 1,990.6 at four, so the banks keep five entries
(the Tain-PWO models, section Queue depth).

A recall of a write that is not yet released clears its committed (or early)
bit, so the release pointer stops at that write and every younger one waits.
The slice sends the return no earlier than 8 cycles after the recall, which is
longer than the commit loop, so a commit bit that was already on its way to
the sequencer has either moved the pointer past the write or been dropped from
the next ``ack_vec``. If the pointer did pass, the write is released and the
recall is answered by its write-back instead. After a return the request goes
out again with the same tag, and the write commits when the new grant comes.

A recall can also arrive after the header read has freed the index but before
the line has left, because the agent has not yet seen the write-back. The
write is released, so the recall must be answered by the write-back, yet the
window no longer knows the write. The write-back pipeline starts at most one
write every other cycle and each stage's tag register keeps its tag for two
cycles, so the four tag registers from the header stage to the output name
every started write-back (at most four) from the header read until one cycle
after the send. A recall whose tag matches one of them counts as answered and
is kept away from the window, where it would otherwise clear the early grant
of the younger write that waits for the index. A request whose tag matches
waits as it does for a held index, so a tag is still never open twice on a
link.


Broadcast stage
---------------

The allocator's bus registers sit near the west end of the spine (x about
90 um), and slices 3 and 7 take their bus pins at about 705 um. On run t19 the
broadcast into slices 3 and 7 missed setup by 157.5 ps, with a data path of
about 1,025 ps through 12 buffers where the slice's input budget leaves about
860 ps. The top therefore registers both buses once more at the centre of the
spine (``u_broadcast``), and that stage drives the east half:

========================  ==========================  =====================
slices                    driven by                   bus valid at the pins
========================  ==========================  =====================
0, 1, 4, 5 (west half)    allocator's bus registers   cycle after the stamp
2, 3, 6, 7 (east half)    ``u_broadcast``             one cycle later
========================  ==========================  =====================

Each leg is then about 320 um, which fits the 650 ps spine budget of the
Tain-PWO constraints without upper-layer routing. The stage registers both
buses in the same cycle, so bus 0 still carries the older write of a pair at
every slice. Its data registers (two times 707 bits) sit behind two clock
gates that open on the west valid bits of the east slices, so they clock only
when a write for the east half passes.

No ordering rule changes. Release follows sequence numbers and the pointer,
and a write that has not reached its slice has no ack bit, so the pointer
waits for it like for any other uncommitted write.

The queue credits of slices 2, 3, 6 and 7 come back through a register in the
same stage. For an east slice the credit loop, from the stamp that spends a
credit to the cycle in which the allocator can spend it again, is therefore
two cycles longer than for a west slice. The allocator spends a credit at the
stamp, so its counters already count the writes that are in the stage and the
credits on their way back, and the counters need no change. The reference
model sets the queue depth again with the longer loop (see
`Home slice`_).

Commit loop
-----------

The commit loop carries a grant to every slice as a new pointer. It has four
register stages:

=====  =====================================================================
edge   what happens
=====  =====================================================================
c      the committed bit of the oldest unreleased write is set in its slice
c + 1  the slice's ``ack_vec`` register holds the bit
c + 2  the sequencer's input register holds the eight words
c + 3  the pointer register holds the new ``rel_ptr``
c + 4  every slice's pointer register holds the new pointer
=====  =====================================================================

The limit is six cycles from a slice registering a commit to every slice
holding the new pointer. We use four and keep two for the floorplan, because
256 ack wires converge on the centre of the spine and the pointer fans out to
all eight slices. If a leg turns out too long, one stage can be added on each
leg without reaching the limit. Every stage in the loop is one cycle of the
round trip, so an extra stage costs the home agent one cycle of its bound.
The OR and the pointer advance get a full cycle between the input register
and the pointer register.

The pointer reaches slices 3 and 7 about 320 um from the sequencer, and on
run t19 it missed setup there by 66.0 ps. We did not add a pipeline stage for
it. The miss came from the same route as the broadcast's, whose long segments
went to M2 and M3, and on that database a global route that assigns layers by
resistance took the 600 um broadcast into slice 7 from -177.2 to +136.9 ps.
The pointer's path is half as long and has no logic. On t19 one pointer
register also drove the sequencer's own next-pointer logic and both spine
legs. The sequencer now loads two more copies of the pointer on the same edge,
one for the allocator and the west slices and one for the east slices, so
each leg has a driver of its own that can be placed toward its loads. Every
slice still takes each new pointer in the same cycle, and the loop stays at
four cycles with two spare. If a routed top still misses on the pointer, the
stage goes in at the top for all eight slices, the loop becomes five of its
six cycles, and the sequencer's pointer history becomes one deeper.

Bit j of a slice's ``ack_vec`` stands for the sequence s in [P, P + 32) with
s mod 32 = j, where P is the pointer that the slice holds. With P = 37, bit 5
stands for sequence 37 and bit 4 for sequence 68. The pointer reaches every
slice through the same number of stages, so all slices hold the same P in the
same cycle, and the sequencer knows which P each arriving word was built on.
It trusts only the bits inside that range.


Round trip and window
---------------------

At two writes a cycle the 256 window entries are used up in 128 cycles, so a
write must be released within 128 cycles of its stamp or the allocator stalls
on a full window. We read the requirement's ownership round trip this way,
from stamp to release. Read as request-to-grant alone, a 127-cycle home agent
plus our own cycles would need about 290 entries.

The unit's own share of the round trip is about 10 cycles:

========================================  ============================
step                                      cycles
========================================  ============================
stamp                                     1
broadcast to the slice                    1 (2 for slices 2, 3, 6, 7)
request out of the slice                  1
grant capture                             1
commit loop                               4
pointer back to the allocator             1
request wait tail                         about 1
total                                     about 10 (11)
========================================  ============================

This leaves the home agent about 118 cycles from request to grant at 256
entries. At 128 entries it gets about 54, because our share does not halve.
The reference model, which has only the stages above, held 1,990 writes per
1,000 cycles up to 118 cycles. Write s + 256 of a slice cannot drain until
the index of write s is free. The slice frees it when the header of s has
been read, two cycles after the write-back starts. Holding it until the line
had left cost about 20 cycles, and with that hold the sustained run fell to
1,983 at 112 cycles (seed 8). With the early free, seeds 1 to 10 give the
figures in the table below, first without the broadcast stage and then with
it. With the stage a far slice's round trip is one cycle longer, and at 112
cycles two of the ten seeds fall short of 1,990 (1,987 and 1,981), while
every seed reaches 1,994 at 108 cycles. The bench's default seed gives 1,989
at 108 and 1,997 at 104, which the interface states as its bound. Beyond the bound the unit stays correct and slows down.

========================  ===================  ===================  ====================
grant bound (cycles)      index held to send   index freed at read  freed, with stage
========================  ===================  ===================  ====================
96                        1,997 to 2,000       1,997 to 2,000
104                                                                 1,992 to 1,998
108                                                                 1,994 to 1,998
112                       1,983 to 1,998       1,989 to 1,999       1,981 to 1,997
120                       1,944 to 1,969       1,958 to 1,973       1,938 to 1,961
========================  ===================  ===================  ====================


Memories
--------

Every slice holds four SRAM macros of the kit, 32 in the unit. Each one sits
behind a wrapper.

=====================  ==========  =====  =====  =====  =============  ================================
macro                  words x     ports  per    total  size (um)      use
                       bits               slice
=====================  ==========  =====  =====  =====  =============  ================================
``fakeram7_64x256``    64 x 256    1RW    2      16     33.25 x 46.80  data buffer, low and high halves
                                                                       of each slot
``fakeregfile_64x64``  64 x 64     1R1W   1      8      8.36 x 28.00   check bits of each slot
``fakeram_256x128``    256 x 128   1RW    1      8      16.72 x 84.00  window headers, indexed by
                                                                       sequence
=====================  ==========  =====  =====  =====  =============  ================================

The macros of one slice take 4,750 um2. The kit ships an empty stub as the
model of ``fakeram7_64x256`` and a model of ``fakeregfile_64x64`` whose ports
do not match the macro, so we write our own simulation models for both. The
kit's SRAM views are typical-only. Every figure that rests on them, timing
through a macro, SRAM power and the IR drop among them, is an estimate, and
their timing arcs get a 10% derate.


Clocks
------

The core clock enters on the south edge at the centre of the block, runs up
the channel between slices 1 and 2 to the centre of the spine, and from there
as a balanced tree to the registers of the top and to the clock pin of each
slice, which sits at the middle of its spine-side edge. The limit is 590 ps
from the top clock port to every flop and SRAM, and skew is at most 100 ps.
Both limits match the root ports and LLC banks.

Clock tree budget
~~~~~~~~~~~~~~~~~

Two spreads that each sit under a cap on the latest arrival can still add up
to more than the skew limit, so each level has a budget for its spread, at
SS, measured on the tree stage's database and again on the routed flat
design:

==============================  ==============================  ==========
from                            to                              spread
==============================  ==============================  ==========
top clock port                  the first cell behind each      20 ps
                                slice clock pin
a slice's first cell            every flop and SRAM in a slice  55 ps
top clock port                  every top register              90 ps
==============================  ==============================  ==========

The tree stages balance each level on estimated wires: the slice's groups
and early leaves by delay buffers (45 ps of spread at its tree stage), and
the top's register groups and slice pins by delay buffers against aims of
their own. Routed and extracted, the top's tree came out wider than its
estimate, so the top's ECO measures every leaf of top registers and every
slice (its pin's arrival plus its view's clock arcs) and delays those whose
earliest sink lies more than 90 ps before the latest sink of either level.
A slice's sinks then spread 75 ps at most inside that window, the top's
registers 90 ps, and flat skew stays under 100 ps with 10 ps for the
route after the ECO. Insertion is the latest sink, at most 590 ps. Note that
a slice abstract written after its tree stage carries the tree's latency on
placement parasitics, which is not the routed slice's.

The flat check sees no arrival at a hierarchical pin, so it takes a slice
clock pin at the earliest cell input that the pin drives, and the wire from
the slice's edge to its root buffers (49 ps in run c16) counts in the top's
level there; the slice's own tree stage reports its sinks from the clock pin,
that wire included. The root-port slot registers are top registers and stay
inside the window. The tree stage aims them up to 35 ps ahead of the mean of
the top registers, which covers their input hold without buffers.

The levels are met with fewer and stronger stages rather than with delay. At
the top the trunk and the H-tree are placed by our own script, four BUFx24
levels from the port to the column buffers. The top's free registers fall into three clusters along
the spine and each clock gate into a branch of its own, with the tree
builder's trees below them, and delay buffers ahead of each group bring its
mean arrival to its aim. In the slice two BUFx24 roots,
one among the gates of each half, take the clock pin and drive every clock
gate on the pin alike, and one of them also drives a root buffer for the
free registers. Below each gate the tree builder grows a tree of its own in
SLVT buffers, with leaf clusters of up to 30 sinks so that a 707-flop queue
entry is three levels deep, and delay buffers ahead of the earlier groups
bring every group's mean within 14 ps of the latest one; a leaf whose
earliest sink lies 45 ps before the latest sink then takes a BUFx2. A
register left far from its leaf moves to a nearer leaf of the same tree, by
the distance from the leaf's output pin, rather than getting a buffer below
it. Trunk nets (every clock net that drives another buffer, a gate, an
SRAM or a slice) are routed on M4 and above with a non-default rule of twice
the spacing at the layers' own width. Twice the width is not a legal wire in
the kit (the width tables of M4 and M5 allow 24 nm, or 120 nm and wider), and
run c16's route stalled on it.

The insertion check (``make clock-insertion``) judges each level's spread
against its budget on the routed flat design, beside the 590 ps and 100 ps limits. The
tree stage of each level prints the same items into ``reports/5_cts_tree.txt``
on its own database, with the cells on the longest clock path and each clock
gate's clock arrival and enable slack, and the stage stops if any of those
sections is missing from the report.

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Setup
uncertainty is 35 ps and hold uncertainty 8 ps. In ``shift`` mode one 10 ns
clock is declared on both clock ports.

The ring clock has its own small tree. Every crossing between ``ring_clk`` and
``clk`` goes through a synchronizer wrapper and a four-phase request and
acknowledge handshake, for configuration into the core and for status out.


Resets
------

Every register of the core has a synchronous reset, because the ASAP7 scan
flops have no asynchronous one. The top synchronizes ``rst_n`` to ``clk`` and
``ring_rst_n`` to ``ring_clk``, and sends every slice registered copies of
both. Each slice has a register of its own for each reset, and the top's ring
node has its own copy of the ring reset. These registers are kept apart in
synthesis so that each one can be placed near its slice's pins. On run t19
they had been merged into one register for each reset, and flat timing's
worst path ran from the ring reset register into slice 7's synchronizer
(-200.4 ps against the 1176 ps crossing bound). A register for each row
would still leave about 300 um to the row's far slice, so each slice gets
one.

Each domain can be reset alone, and the exact behaviour is in the Tain-PWO
interface, sections Core reset alone and Ring reset alone. ``rst_n`` is the
reset of the whole core clock domain, so the root ports and home agents on our
links must be reset with it. We chose this over a separate link reset because
tags would then have to survive a core reset. A core reset in mid-traffic
discards every write that has not been written back, ``rpN_ready`` is low and
no grant or credit may arrive while it lasts, and both ends of every credit
link restart from their initial credits. The ring registers keep their values
through a core reset. The ring resends the whole configuration afterwards, and
``rpN_ready`` stays low until the top has applied it, so the core never runs
on defaults that the registers do not show. A ring reset alone returns the
ring registers to their defaults and loses any frame in flight, while the core
keeps the configuration it last applied and keeps running.


Clock gating
------------

Each slice has a root clock gate, opened by either bus valid or by pending
work, and beside it a gate for each queue entry, each write-back stage, each
block of 32 window indices, the order FIFO, the request registers and the
recall unit. Pending work keeps the root gate open at quarter load while
queued writes wait for their grants, so the large units have gates of their
own, each opened only by the events that change its registers:

==================  ===========  ============================================
gate                flops        enable
==================  ===========  ============================================
window block (x8)   160          a drain, grant, recall, pointer step or index
                                 free in the block
order FIFO          604          a push (drain) or a pop (write-back start)
request             55           a request sent
recall              83           a recall arriving, or the unit busy
==================  ===========  ============================================

Every enable is built from registers, since the enable from ``bus1_valid``
into the root gate is already the slice's worst path and these gates must not
add to it. The index free matters most. It comes about two cycles after the
write-back starts, often in a cycle with no other event in its block, and a
block gate that missed it would leave the index held until the write 256
younger waits at its queue head and the slice stops. A simulation assertion
in the window checks in every bench run that no per-index bit changes while
its block's gate is closed.
Every gate hangs on the slice's clock pin directly, not one below another.
A second gate level would put about 2,000 flops two gates deep, and the root
gate would have to be clocked earlier to land them at the mean (an early run
with gates below the root had 311 ps of skew). Every enable of an entry or
stage gate implies the root gate's enable, so those registers see the same
edges as they would behind the root gate.
Each gate stands at the centre of its registers, and the tree gives every
gated branch the depth of the free ones. Every gate is an ``ICGx1`` behind
our clock gate wrapper, with its SE pin tied to ``scan_en`` so that every gate
is open in shift. The tree stage sizes each gate up to an ``ICGx3`` of the
same pins, which drives the root of its tree faster.

The slice's boundary receivers stay on the ungated clock, because a pulse that
arrives while the slice is idle must not be lost:

* the LLC input registers,
* the request and write credit counters,
* the grant and recall capture,
* the pointer register,
* the ring synchronizers and their handshake,
* the reset registers.

For example, an isolated write is written back at cycle w and the root gate
closes at w + 1. The write credit comes back as a pulse at w + 4. A gated
counter would miss it, and after four such writes the slice could never write
back again.

Every gate enable is ORed with the registered reset. The flops reset
synchronously, so without this a slice that is idle when ``rst_n`` falls would
keep its queue valid bits and other state behind a closed gate through the
whole reset. The top's gates hold only data registers, which have no reset,
so their enables need no such term.

At the top, each root port's two entry registers sit behind a gate of their
own. The gate of the entry that the slot pointer names opens whenever
``rpN_ready`` is high, because a ready buffer holds at most one write and
that entry is then free. The entry takes whatever the bus carries, and only
an accepted write counts. The incoming valid would otherwise reach the gate
late, since the gate is clocked well ahead of its registers. An idle port
with ready high therefore clocks one entry register every cycle.


Scan
----

Each level has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``),
balanced to within one flop. At the top, chain k runs through the top's own
segment k and then through chain k of every slice, in a snake along the
spine: slices 0 to 3 of the south row west to east, then slices 7 to 4 of the
north row east to west, so that each hop joins neighbours (in the order 0 to 7
the hop from slice 3 to slice 4 crossed the die). A lockup latch (``DLLx1``)
is placed wherever the chain changes clock tree, at the step from the top
segment to slice 0 and between slices.

The scan flop ``SDFHx1`` has only a QN output, so each flop inverts the bit it
passes on and the chains are inverting. The scan shift simulation takes the
inversion count of each chain into account. Our own script swaps the flops for
scan flops and stitches the chains, because the stock scan replacement fails
on the ASAP7 cells.

With about 10,700 flops a slice and about 4,600 at the top, a top chain is
about 575 + 8 x 1,340 = 11,300 flops long, and one load at 100 MHz takes
about 113 us. These are estimates from the flop counts until the first
synthesis.


Floorplan
---------

Slice
~~~~~

We describe the slice in its own orientation, with the spine side north. The
outline comes from the cell and macro area at the 54% starting utilization and
an aspect of about 1.4 to 1:

* macros: 2 x 1,556 + 234 + 1,404 = 4,750 um2,
* cells: 9,300 scan flops at 0.3645 um2 make 3,390 um2, and the other 15,700
  instances, port and hold buffers included, about 1,500 um2, so about
  4,900 um2,
* core: 9,650 / 0.54 = 17,870 um2, which at 1.4 to 1 is about 158 x 113 um.

These figures assume four queue entries a bank. At five entries the queue adds
about 1,400 flops and their read multiplexers, about 600 um2 in all, and the
core at 54% becomes about 163 x 116 um. The first synthesis fixes the outline.

The two data SRAMs stand in a column at the east edge with their pins facing
west. The window SRAM stands at the west edge, mirrored (MY) so that its pins
face east, and the register file sits beside the ECC logic with its pins
toward it. The queue is placed along the spine-side edge, and the ECC and LLC
staging along the LLC edge. Signals use M1 to M6, and M7 carries the power
straps that the top reaches from M8.

Top
~~~

Slices 0 to 3 form the south row from west to east, and slices 4 to 7 the
north row, mirrored (MX) so that every spine side faces the spine. Channels
between slices are at most 12 um. The spine runs west to east between the
rows, with the allocator and the root-port registers at its west end and the
sequencer at its centre. Root ports are on the west edge. The LLC ports of
each slice are on the outer edge beside it, and a band of top rows about 5 um
deep along the north and south edges holds their port buffers. The band has
18 rows, and one bank's 735 buffers fill less than a tenth of the band beside
their slice. Signals use M1 to M7.

The spine carries about 1,750 horizontal wires on M4 and M6: two broadcast
buses of 707 bits, 16 slice valids, 256 ack wires, the pointer both ways, the
queue credits, and the ring, scan and reset nets. M4 (0.048 um pitch) and M6
(0.064 um) give 36.5 tracks per um, so the wires alone fill 48 um. At about
56% of the tracks, which leaves the rest to the allocator, the sequencer and
the repeaters, the spine is about 85 um tall.

The top is then about 40 + 4 x 158 + 3 x 12 = 708 um wide and
2 x 5 + 2 x 113 + 85 = 321 um tall, with 40 um at the west end for the root
ports and the allocator. With the 163 x 116 um slice it would be about
728 x 328 um.

Pins
~~~~

Pins on a north or south edge use the vertical layers, and pins on a west
edge the horizontal ones. The ASAP7 pitches are 0.036 um on M3, 0.048 um on
M4 and M5, and 0.064 um on M6 and M7. We count one pin site on every second
track. On the slice we count only the 100 um between the macro columns,
because the macros block M1 to M4.

=====================  ======================================  =====  ======  ==============  =====
edge                   signals                                 pins   layers  sites           used
=====================  ======================================  =====  ======  ==============  =====
slice, spine side      two buses of 708, ``rel_ptr``,          1,496  M3, M5  2,430 (100 um)  62%
                       ``ack_vec``, ``queue_credit``, clocks,
                       resets, ring, scan
slice, LLC side        LLC link                                735    M3, M5  2,430 (100 um)  30%
top, west              two root ports of 700, ring, scan,      1,436  M4, M6  5,850 (321 um)  25%
                       resets, ``ring_clk``
top, north or south,   LLC link of that slice                  735    M5, M7  2,880 (158 um)  26%
per slice
=====================  ======================================  =====  ======  ==============  =====

The core clock pin is on the south edge between the LLC ports of slices 1
and 2.

Slice pin plan
~~~~~~~~~~~~~~

Every slice pin stands at a fixed site, so a slice run that keeps its ports
keeps its abstract and the top can be placed once on it. Earlier the pins were
placed from each run's own cells, and two runs' abstracts differed in about
10,000 lines. ``flow/slice_pins.tcl`` computes the sites at the floorplan and
the floorplan check compares every pin with them.

A site is every fourth track of M3 or M5 (0.144 um and 0.192 um), so pins on
one layer are at least four tracks apart, as run c8 needed to relieve the
spine edge. Both layers' sites in a stretch are merged west to east, and a
group's pins are spread evenly over them in order. The slice's origin is on
the 0.432 um grid, so the sites stay on the top's tracks in every copy, and
the north row's MX mirror keeps the west-to-east order.

==============  ======  =================================  =====  =====  ==========================================
group           edge    stretch (um)                       pins   sites  order, west to east
==============  ======  =================================  =====  =====  ==========================================
chain in        north   2.0 to 4.0                         16     24     ``ring_in[k]``, ``scan_in[k]``, k from 0
spine           north   4.4 to 84.0 and 88.8 to 168.4      1,459  1,936  the spine's bit order (below)
resets, clocks  north   85.452 to 87.372, on M5            5      fixed  ``rst_n``, ``ring_rst_n``, ``clk``,
                                                                         ``ring_clk``, ``scan_en``, 0.48 um apart
chain out       north   168.8 to 170.8                     16     24     ``ring_out[k]``, ``scan_out[k]``
LLC             south   20.0 to 96.0 and 107.0 to 136.0    740    1,276  the top's LLC port order, low bit first
==============  ======  =================================  =====  =====  ==========================================

The ``clk`` pin is at 86.412 um, the M5 track nearest the middle of the edge.
The LLC stretches keep 2 um from the window RAM and the data column and leave
out the register file, whose south side stands 2.16 um from the edge.

The spine's bit order puts the window's ports first, next to the window RAM:
``rel_ptr``, ``ack_vec`` and ``queue_credit``. The buses follow bit by bit,
with ``bus0`` and ``bus1`` side by side, since every queue entry takes the same
bit from either bus. First come ``valid``, ``seq``, ``addr`` and ``attr``, then
the eight 64-bit data words. Within word w each byte b has its mask bit
(``mask[8w+b]``) just ahead of its eight data bits, and the word's check bits
``ecc[8w]`` to ``ecc[8w+7]`` follow its last byte. For example the spine
reads ``bus0_mask[8]``, ``bus1_mask[8]``, ``bus0_data[64]``, ``bus1_data[64]``
at the start of word 1. ``spine_order`` in the same script gives the order,
so that the top's spine can follow it.


Power
-----

M8 and M9 carry a mesh over the whole top, fed from bumps on a 50 um pitch for
both rails. Each bump is modelled as feed points over its pad. The top is
about 14 x 6 bump sites. Each slice ends its own grid with M7 straps that the
top mesh reaches from M8. The drop analysis feeds each slice's current into
the middle of its M7 pins, so the M8 straps run every 5.4 um with one of each
rail within 1.9 um of those rows, and the M9 straps are 2.0 um wide at
6.25 um, which puts a VDD and VSS pair under every bump column.

The static drop limit is 3% per rail at 1.25 times full-load power, where full
load is the sustained run. At the sustained run's power this is 3 / 1.25 =
2.4%. The drops of the two levels add, so we share it as 1.9% for the top and
0.5% inside a slice.

Every SRAM is taken at 3.0 mW in the drop analysis, its enabled figure, and at
0.15 mW disabled. At an enable duty d an SRAM draws 0.15 + 2.85 d mW, and
1.25 times that stays under 3.0 mW for d up to 0.79. We expect the sustained
run to keep the SRAMs enabled about half the time, so the fixed 3.0 mW covers
it. The 32 SRAMs add 96 mW to the drop analysis, an estimate like every SRAM
figure.

Standard-cell power has two ratios to full load, both measured on the routed
top by our own script from the bench's activity:

===============  ==========================================  =====
load             bench run                                   limit
===============  ==========================================  =====
idle             ``idle``, clocks running, every SRAM        15%
                 enable low
quarter load     ``quarter``, one port at half rate          40%
===============  ==========================================  =====

Idle power is mostly the clock tree down to the root gates and the ungated
receivers, because every slice's root gate is closed. At quarter load the
root gate is open most of the time, since writes wait in the queue for
their grants, and with every flop of the window and order FIFO behind it a
slice clocked about 2,500 pins at full rate (46.0% of full load on top run
t17). Behind their own gates these clock only in cycles with an event of
their own, which we expect to bring quarter load to about 36%.


Threshold voltages
------------------

LVT cells can be used freely. SLVT cells are at most 32% of the instances at
each level, counted by our own script.


Budgets
-------

=================================  ============================  ==========================================
item                               specified                     planned
=================================  ============================  ==========================================
slice instances                    22,000                        about 25,000 with port and hold buffers
                                                                 at four entries a bank, 27,000 at five
                                                                 (sign-off ceiling 44,000)
top instances                      14,000                        about 20,000 with 7,300 port buffers and
                                                                 the spine repeaters (sign-off ceiling
                                                                 28,000)
slice flops                                                      about 9,300 at four entries a bank (5,700
                                                                 in the queue), 10,700 at five
top flops                                                        about 6,200 with one skid entry a port
                                                                 and the broadcast stage (6,219 at
                                                                 synthesis)
throughput                         at least 1,990 writes per
                                   1,000 cycles, sustained run
commit loop                        at most 6 cycles              4 cycles
insertion delay                    at most 590 ps, flat          about 450 ps
skew                               at most 100 ps, flat
placed slack at SS before routing  within 5% of the period
                                   (59 ps), with scan, clock
                                   gates, OCV and uncertainty
slice utilization                  54% at the start
SLVT share                         at most 32% of instances
                                   per level
static IR drop at full load        2.4% per rail                 1.9% top, 0.5% slice
idle, quarter-load cell power      15%, 40% of full load
=================================  ============================  ==========================================

No figure in this table has been measured yet. The measured results are kept
with the runs.


Verification
------------

Ordering is the main job of this block, so its protocol is checked in two
small Murphi models before the slice RTL is written. ``pwo_messages`` covers
the messages between the allocator, two slices, the home agent and the
release, with a window of four, two writes that can meet on one address, and a
second unit that shares lines so that recalls are exercised.
``pwo_commit_loop`` follows the commit loop cycle by cycle with its pointer
lag, held window indices and early grants. ``make model`` runs both outside
CI. What they check and what they leave out is
written up with the protocol and reference models.

The Python reference model comes next and settles the queue depth, the credit
return and the home agent bound. The self-checking top-level testbench is
written from this specification and the Tain-PWO interface by someone other
than the RTL's author, and the slice is tested where it stands in the top's
bench. It has twelve runs:

================  ===========================================================
run               what it does and checks
================  ===========================================================
``sustained``     both ports every cycle, uniform addresses, grants at the
                  home agent bound, prints ``writes_per_kcycle`` and gives
                  the full-load activity
``quarter``       one port at half rate, activity for the quarter-load ratio
``idle``          clocks running with no traffic, activity for the idle ratio
``collide``       same-line writes from both ports with byte masks and a
                  credit-starved slice, checked on the final line value
``ecc``           single and double errors in data and check bits, with
                  ``CORRECT`` set and cleared
``backpressure``  one bank holds its write credits for at least 150 cycles at
                  full load, grants reordered and arriving while their writes
                  are queued
``sparse``        isolated writes with idle gaps longer than the credit
                  return, ring accesses and a reset while slices are idle
``wrap``          window wrap at the round-trip limit
``core_reset``    ``rst_n`` in mid-traffic with the link models reset
                  alongside, a write offered in the first cycle after reset,
                  configuration resent
``ring_reset``    ``ring_rst_n`` in mid-traffic, a frame in the first cycles
                  after reset, core traffic unbroken
``ring``          every register of every node read and written
``recall``        two units sharing lines, recalls answered by return or by
                  write-back
================  ===========================================================

Sign-off is the installed ``signoff`` command, run for ``pwo_slice`` and for
``tain_pwo``. Our own scripts cover what it does not measure:

* insertion delay and skew, flat across the hierarchy,
* flat timing across the hierarchy,
* utilization and channel widths,
* the SLVT share,
* the idle and quarter-load power ratios,
* a four-state reset simulation (Icarus) in which no control output is
  unknown after reset,
* a scan shift simulation through every chain.

A short check in CI holds the placed design and the flow settings to the
floorplan and scan targets above (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).

The RTL is frozen at commit 446353a, the last change it took (every clock gate
of the slice on the port's clock, after the first clock tree's skew report).
From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit, and coverage (90% of lines and branches)
runs in CI with mutants. The changes since are these.

=======  ==============================================  =====================================
commit   change                                          reason
=======  ==============================================  =====================================
04e5253  three top assertions count from the first       gatesim failure of run c8x
         reset
f182e62  the slice's own root-gate terms are a kept      c12 sign-off, setup -3.0 ps at the
         net, which the bus valids meet in the last      root gate's enable from ``bus1_valid``
         gate
3ca6eb0  the root ports' slot gates open on ready and    t18 sign-off, setup -158.1 ps from
         the slot pointer, not on the incoming valid     ``rp1_valid`` into a slot gate's enable
ab4b17d  the oldest write goes alone on bus 1 when       ``sustained`` seed 9, 1,985 writes per
         bank 0 of its slice has no credit               1,000 cycles
fe4196e  broadcast stage at the spine's centre for       t19 sign-off, setup -157.5 ps into
         slices 2, 3, 6 and 7, a pointer register for    slices 3 and 7 (broadcast) and -66.0 ps
         each spine leg, reset registers kept apart      (pointer), flat setup -200.4 ps (ring
         for each slice                                  reset into slice 7)
=======  ==============================================  =====================================


Changes after the second review
-------------------------------

The design goes beyond the plan that first went to review in these points.
Each one answers a case of the second review, listed as S1 to S5 in the
Tain-PWO design review.

* The LLC link gains recall and return (``llcK_rcl_valid`` and
  ``llcK_rcl_tag`` in, ``llcK_rtn_valid`` and ``llcK_rtn_tag`` out) and a
  write tag (``llcK_wr_tag``). Two root complexes that share lines can then
  never deadlock on crossed grants, and the home agent can match each
  write-back to its grant.
* A grant that arrives while its write is still queued is kept in the early
  bit of its window index until the write drains.
* Every clock gate enable ORs the registered reset.
* After a core reset the ring resends the configuration, and ``rpN_ready``
  stays low until it is applied.
