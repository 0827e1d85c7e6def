Tain-PWO interface
==================

Tain-PWO takes posted writes from the two root ports of one PCIe root
complex and writes them to eight last-level-cache (LLC) banks in one global
order. This document gives everything that can be seen at the ports of the
top level ``tain_pwo`` and of the home slice ``pwo_slice``, and the ring
registers, so that a testbench can be written from it alone. Cycle numbers
count rising edges of ``clk`` unless ``ring_clk`` is named.

Parameters
----------

=================  =======  ==================================================
name               value    meaning
=================  =======  ==================================================
``WINDOW_DEPTH``   256      release window entries; 128 is the only other
                            value accepted
``SEQ_W``          9        sequence number width, log2(WINDOW_DEPTH) + 1
``TAG_W``          9        LLC tag width, the full sequence number
``QUEUE_DEPTH``    5        entries in each of the two input queue banks of a
                            slice
``REQ_CREDITS``    8        ownership request credits of each LLC link
``WR_CREDITS``     4        write credits of each LLC link
``SLOTS``          64       data buffer slots of a slice
=================  =======  ==================================================

``WINDOW_DEPTH`` is one setting for the whole unit, taken by both levels
from the package ``pwo_pkg`` and set by the define ``PWO_WINDOW_DEPTH`` (for
example ``+define+PWO_WINDOW_DEPTH=128``). It is not a parameter of
``tain_pwo``, because the slice is hardened at one depth and placed with no
parameter of its own.

With ``WINDOW_DEPTH`` at 128 the widths shrink by one bit and every rule below
holds with 128 in place of 256 and 256 in place of 512. The home agent's
latency bound for full throughput is given for both depths in `Throughput and
latency`_.

Clocks and resets
-----------------

==============  ====  ========================================================
port            dir   description
==============  ====  ========================================================
``clk``         in    core clock, 850 MHz (1.176 ns)
``ring_clk``    in    register ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``       in    core reset, active low, asynchronous at the port
``ring_rst_n``  in    ring reset, active low, asynchronous at the port
``scan_en``     in    scan shift enable, 0 in functional mode
``scan_in``     in    8 bits, one per scan chain
``scan_out``    out   8 bits, one per scan chain
==============  ====  ========================================================

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``ring_rst_n``
for at least 4 ``ring_clk`` cycles. Both clocks run during reset.

At power-on both resets are asserted, and ``rst_n`` must rise no earlier than
4 ``ring_clk`` cycles plus 8 ``clk`` cycles after ``ring_rst_n`` has gone low
with both clocks running, which is 48 ``clk`` cycles at the nominal clocks. The
ring side must be out of its unknown power-on state before the core starts,
because a configuration request that the core takes from an unreset ring
register would apply an unknown configuration. A four-state simulation with
``rst_n`` released after 16 cycles leaves ``rpN_ready`` unknown.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` resets the whole core clock domain. The link state of both root
ports and of all eight LLC banks leaves reset together with the unit, so the
root ports and home agents on these links must be reset by the same signal.
Every write that has not been written back when ``rst_n`` falls is discarded.

* Within 6 cycles of ``rst_n`` falling, ``rpN_ready``, ``llcK_req_valid``,
  ``llcK_rtn_valid`` and ``llcK_wr_valid`` are low, and they stay low while
  ``rst_n`` is low.
* While ``rst_n`` is low the unit ignores ``llcK_req_credit``,
  ``llcK_gnt_valid``, ``llcK_rcl_valid`` and ``llcK_wr_credit``. The home
  agents must send none of them.
* After ``rst_n`` rises every LLC link restarts with ``REQ_CREDITS`` request
  credits and ``WR_CREDITS`` write credits, and the sequence counter and the
  release pointer restart at 0.
* The ring registers keep their values. The ring resends the whole
  configuration to the core (see `Configuration crossing`_), and
  ``rpN_ready`` stays low until the core has applied it. If the ring is in
  reset at that time, the core applies the defaults instead. With the ring
  out of reset, ``rpN_ready`` of an enabled port rises at most 3 ``ring_clk``
  edges plus 5 ``clk`` edges after ``rst_n`` rises (about 36 ns at the
  nominal clocks).
* A write offered in the first cycle after ``rst_n`` rises is held by its root
  port until ``rpN_ready`` is seen high, and is then accepted normally. It
  takes sequence 0 (or 1 if both ports offer and it is on ``rp1``).

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` resets the ring clock domain only. Every ring register returns
to its default, and a frame in flight on the ring is lost. The core keeps the
configuration it last applied and keeps running without a pause.
``ring_rst_n`` takes effect three ``ring_clk`` edges after it falls, and
``ring_out`` is 0 from the fourth edge until the ring leaves reset. Until then
frames are served normally. A ``CTRL`` write whose crossing the reset stops is
not applied, even if its frame comes back acknowledged.

The ring ignores ``ring_in`` until the fourth ``ring_clk`` edge after
``ring_rst_n`` rises. A frame whose first byte arrives earlier is dropped
whole: it has no effect and no byte of it appears at ``ring_out``. A frame
whose first byte arrives on the fourth edge or later is served normally.

Root-port links
---------------

Each of the two root ports (N = 0, 1) offers one write per cycle.

================  ====  =====  ================================================
port              dir   bits   description
================  ====  =====  ================================================
``rpN_valid``     in    1      a write is offered
``rpN_addr``      in    46     byte address of the 64-byte line; bits 5:0 are
                               carried but take no part in hashing
``rpN_attr``      in    12     PCIe attributes, carried to the LLC unchanged
``rpN_mask``      in    64     byte enables, bit i for byte i of the line
``rpN_data``      in    512    line data, byte i in bits 8i+7:8i
``rpN_ecc``       in    64     check bits, bits 8k+7:8k for data word k
                               (data bits 64k+63:64k)
``rpN_ready``     out   1      the port accepts a write in this cycle
================  ====  =====  ================================================

A write is transferred in a cycle in which ``rpN_valid`` and ``rpN_ready`` are
both high. The root port keeps ``rpN_valid`` and every field stable from the
cycle it raises ``rpN_valid`` until the transfer. ``rpN_ready`` is a register
output and never depends on the inputs of the same cycle. It is low in reset,
until the configuration is applied after a core reset, and while the port is
disabled in the top's ``CTRL`` register. When a port is disabled while a write
is offered, that write waits until the port is enabled again.

Arrival order
~~~~~~~~~~~~~

Writes are ordered by the cycle of their transfer. Two writes transferred in
the same cycle are ordered ``rp0`` first. This arrival order is the global
order of the unit: sequence numbers are given in it, every write is released
in it, and two writes to the same line reach the LLC in it.

Check bits
~~~~~~~~~~

Each 64-bit data word carries 8 check bits of a Hsiao (72,64) code. Data bit i
of a word (0 to 63) has the 8-bit column ``H[i]``. The list ``H`` is every
8-bit value with exactly three bits set, in increasing order (56 values, from
0x07 to 0xE0), followed by the eight smallest values with exactly five bits
set, in increasing order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57).
Check bit j is the XOR of the data bits i whose ``H[i]`` has bit j set.

At write-back the slice computes the syndrome, the check bits of the stored
data XOR the stored check bits, for each word:

==========================================  ==================================
syndrome                                    result
==========================================  ==================================
0                                           word is correct
equal to ``H[i]``                           single error in data bit i; the
                                            bit is inverted (corrected)
exactly one bit set                         single error in a check bit; the
                                            data is correct
anything else                               uncorrectable; the word is sent
                                            as stored and its poison bit is set
==========================================  ==================================

A corrected word counts in the slice's ``CE_COUNT`` and an uncorrectable one in
``UE_COUNT``. With ``CORRECT`` cleared in the slice's ``CTRL`` register a
single data-bit error is sent as stored (and still counted), without poison.

Home slice and hashing
----------------------

Each write has a home slice k, and slice k writes to LLC bank k. k is the XOR
of the 3-bit fields of the line address:

``k = addr[8:6] ^ addr[11:9] ^ addr[14:12] ^ ... ^ addr[44:42] ^ {2'b00, addr[45]}``

that is, the XOR over i = 0 to 12 of ``addr[6+3i+2 : 6+3i]``, and then of
``addr[45]`` into bit 0. Two writes to the same line always have the same home
slice.

LLC links
---------

Bank K (K = 0 to 7) has one link, and ``pwo_slice`` has the same ports without
the index (``llc_req_valid`` and so on).

=====================  ====  =====  ==========================================
port                   dir   bits   description
=====================  ====  =====  ==========================================
``llcK_req_valid``     out   1      ownership request
``llcK_req_addr``      out   46     address of the write
``llcK_req_tag``       out   9      request tag, the write's sequence number
``llcK_req_credit``    in    1      returns one request credit
``llcK_gnt_valid``     in    1      ownership grant
``llcK_gnt_tag``       in    9      tag of the granted request
``llcK_rcl_valid``     in    1      recall of a granted line
``llcK_rcl_tag``       in    9      tag of the recalled grant
``llcK_rtn_valid``     out   1      a recalled line is returned
``llcK_rtn_tag``       out   9      tag of the returned grant
``llcK_wr_credit``     in    1      returns one write credit
``llcK_wr_valid``      out   1      write-back of one line
``llcK_wr_tag``        out   9      tag of the written line
``llcK_wr_addr``       out   46     address
``llcK_wr_attr``       out   12     attributes as received
``llcK_wr_mask``       out   64     byte enables as received
``llcK_wr_data``       out   512    data after correction
``llcK_wr_poison``     out   8      bit k set: data word k is uncorrectable
=====================  ====  =====  ==========================================

Every valid and credit is a single-cycle pulse, and each pulse is one message.

Requests
~~~~~~~~

The slice sends at most one request a cycle, and only while it holds a request
credit. Each request uses one credit, and each ``llcK_req_credit`` pulse
returns one. A request that waits only for a credit is seen on
``llcK_req_valid`` three edges after the edge that samples the
``llcK_req_credit`` pulse. The agent must take every request it has given
credit for. The slice sends the requests of its writes in sequence order, each
as soon as the write has reached the slice, whether or not the write waits in
the slice's queue. A write drains from the queue only after its request has
been sent.

A tag is open from its request until its write-back or its return. At most one
tag of a value is open on a link at a time. The request of write s + 512 would
reuse the tag of write s, so when s has the same home slice and has not yet
been written back, the request of s + 512 (and every younger request of that
slice) waits, and it leaves no earlier than the cycle after the write-back of
s. This happens only when a bank has withheld write credits for a long time.
The agent can therefore match every grant, recall, return and write-back to
one write by its tag.

Grants and ownership
~~~~~~~~~~~~~~~~~~~~

A grant gives the unit ownership of the line of the request with the same tag.
Grants for different tags may come in any order and at any time after their
requests, including while the write still waits in the slice's queue. A write
is committed when its grant has arrived and the write has left the queue for
the slice's window, so a grant for a queued write takes effect when the write
drains. The unit holds ownership from the grant until it sends the write-back
with that tag, or until it returns the line after a recall.

For two open requests to the same line, the home agent must grant them in
request order, and may grant the younger one only while the older is granted
or after the older one's write-back. Each grant lasts until the write-back with
its own tag. With this rule two writes to one line can never wait for each
other.

Recall
~~~~~~

A home agent may recall a granted line whose write-back it has not yet seen,
for instance because another requester, such as another root complex's unit,
waits for that line. It sends ``llcK_rcl_valid`` with the grant's tag, at most
one recall at a time per link: the next recall may be sent only after the
answer to the previous one. A recall must not be sent in the same cycle as the
grant it recalls or earlier. The unit answers each recall exactly once:

* if the write has already been released, with its write-back, which comes as
  usual;
* otherwise with ``llcK_rtn_valid`` and the tag, at least 8 and at most 64
  cycles after the recall. The grant is then cancelled, the write is no
  longer committed, and the slice later sends a new request with the same tag
  and address. That request needs a request credit like any other, but the
  answer to a recall never waits for one. Any number of returned writes can
  wait in the slice for their new requests, which leave one at a time as
  credits come back. The new request goes ahead of the slice's fresh requests
  that are still waiting, and no fresh request of the slice leaves while a
  returned write waits.

A recall stops the release pointer at the recalled write until the new grant
arrives, so every younger write waits too. This lets two units that each hold
a line that the other's oldest write needs both make progress: the agent
recalls one line, the other unit releases and writes back, and the recalled
unit is granted again.

Write-back
~~~~~~~~~~

The slice sends at most one write-back every other cycle, and only while it
holds a write credit. Each write-back uses one credit, and each
``llcK_wr_credit`` pulse returns one. A write-back carries the write's tag,
address, attributes and mask as received and its data corrected as in
`Check bits`_.

A write is released when it and every write with a lower sequence number are
committed. A slice sends a write-back only for a released write, and a slice
sends its write-backs in sequence order. Write-backs of different slices come in
any order. Since two writes to one line have the same home slice, they reach
the LLC in arrival order.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A write reaches its home slice one cycle later when that slice is in the east
half of the die, because the top registers the write a second time at the
centre of its spine. Counted in rising edges of ``clk`` from the edge that
transfers the write to the first edge at which its request is seen on
``llcK_req_valid``, the shortest latency is this:

=============================  ===============
home slice (bank K)            edges to request
=============================  ===============
0, 1, 4, 5 (west half)         4
2, 3, 6, 7 (east half)         5
=============================  ===============

A request leaves later than this only while the write waits at the top to be
stamped (window full, no queue credit for its bank, or an older write that
cannot be stamped), or while the slice waits for a request credit, for an
older request of its own, or for its tag. Every slice holds the same
``rel_ptr`` in every cycle, so a pointer step releases writes in all slices on
the same edge, whichever half they are in.


With both ports offering a write every cycle, addresses uniform, and every
grant arriving at most 104 cycles after its request and every credit at most
3 cycles after its request or write-back, the unit accepts at least 1,990
writes per 1,000 cycles. At ``WINDOW_DEPTH`` 128 the bound is 48 cycles. The
unit's own share of the round trip from stamp to release is 7 cycles for
slices 0, 1, 4 and 5 and 8 for slices 2, 3, 6 and 7, so at this bound the
round trip is at most about 112 cycles, under the 128 that the window's 256
entries cover at two writes a cycle. A window index is freed once the header
of its write-back has been read, so write s + 256 of a slice can drain two
cycles after write s starts its write-back. Beyond the bound the unit stays
correct but slows down.

The bench's sustained run judges the rate at the bound and prints it at 120.
On the RTL with the broadcast stage the bench's default seed and seeds 1 to
20 gave these rates (112 and 120 cycles: seeds 1 to 10):

============  ================================  ==================
grant bound   writes per 1,000 cycles           under 1,990
============  ================================  ==================
96            1,990 to 1,999 (default 1,998)    none
100           1,992 to 1,998 (default 1,996)    none
104           1,992 to 1,998 (default 1,997)    none
108           1,990 to 1,998 (default 1,989)    default seed
112           1,981 to 1,997 (default 1,996)    seeds 1 and 10
120           1,938 to 1,961                    every seed
============  ================================  ==================

104 cycles is the longest bound at which every seed tried reaches 1,990. At
120 cycles a far slice's round trip reaches about 128 cycles and the window
runs full.

Order when requests meet
~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  =======================
case                                                   outcome
=====================================================  =======================
both ports offer in one cycle                          ``rp0`` is older
two writes to one line, any ports                      LLC writes in arrival
                                                       order, each with its
                                                       own mask
writes to different lines                              write-backs of one
                                                       slice in sequence
                                                       order, of different
                                                       slices in any order
grants for one slice                                   any order; release
                                                       stays in sequence order
the home slice's queue is full                         that write and every
                                                       younger one wait
a recall and the pointer passing the write meet        if released, answered
                                                       by write-back, else by
                                                       return
register write and read on the ring in one frame       not possible; one
                                                       access per frame
=====================================================  =======================

Register ring
-------------

The ring is eight bits wide and runs on ``ring_clk``. Each of its nine nodes
delays every byte by exactly one ``ring_clk`` cycle, so a byte at ``ring_in``
leaves ``ring_out`` nine cycles later. The nodes are the top (hop 0) and then
slices 0 to 7 (hops 1 to 8). ``ring_in`` carries 0 when idle.

A frame is four bytes on consecutive cycles. Frames may follow each other with
no idle byte between them.

======  =====================================================================
byte    contents
======  =====================================================================
B0      bit 7 start (1), bit 6 write, bit 5 done, bit 4 zero, bits 3:0 hop
B1      register address, 0 to 3; the whole byte is decoded
B2      write data, or 0 for a read
B3      status: bit 0 ack, bit 1 error; 0 when sent
======  =====================================================================

A node that is not inside a frame and sees a byte with bit 7 set takes it as
B0, and counts the next three bytes as B1 to B3. If done is 0 and hop is not
0, it passes B0 on with hop decreased by one. If done is 0 and hop is 0, the
node is the target: it sets done in B0, performs the access, replaces B2 with
the register's value after the access, and sets ack in B3, or sets error in B3
and leaves B2 and the register unchanged for an address above 3 or a write to
a read-only register. An address above 3 is an error even when its low two
bits name a register (0x81 does not reach ``CTRL``). Every other byte is
passed on unchanged. A frame that comes back with done still 0 named a hop
above 8.

Registers of the top (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==========  ====  =======  =========================================
address  name        type  default  description
=======  ==========  ====  =======  =========================================
0        ``ID``      RO    0xA1     identifies the top node
1        ``CTRL``    RW    0x03     bit 0 enables ``rp0``, bit 1 enables
                                    ``rp1``; bits 7:2 read as written
2        ``SEQ``     RO    0x00     low byte of the next sequence number,
                                    which is the count of writes stamped
                                    since the last core reset
3        ``STATE``   RO    0x00     bit 0 configuration applied, bit 1
                                    window full (``WINDOW_DEPTH`` writes
                                    stamped and not yet released, after
                                    which each port takes at most two more
                                    writes into its buffer), bits 7:2 zero
=======  ==========  ====  =======  =========================================

The default of a read-only status register is the value of its ring-side
copy after a ring reset. The first refresh replaces it with the core's value,
so a configured and idle unit reads 0x01 in ``STATE``.

Registers of each slice (hops 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ====  =======  =======================================
address  name          type  default  description
=======  ============  ====  =======  =======================================
0        ``ID``        RO    0x51     identifies a slice node
1        ``CTRL``      RW    0x01     bit 0 ``CORRECT``; bits 7:1 read as
                                      written
2        ``CE_COUNT``  RO    0x00     words with a single error, also with
                                      ``CORRECT`` cleared (see `Check
                                      bits`_), stops at 255, cleared by core
                                      reset
3        ``UE_COUNT``  RO    0x00     poisoned words, stops at 255, cleared
                                      by core reset
=======  ============  ====  =======  =======================================

Effect and resets
~~~~~~~~~~~~~~~~~

Every register is read and written on ``ring_clk``, but the values that
matter live in the core on ``clk``. A ``CTRL`` write takes effect in the core
once the configuration crossing below has carried it. A status register reads
the ring side's copy of a core value. The two resets act on different halves,
so a core reset alone or a ring reset alone leaves part of each register
as it was.

============  ========  ================  =========================  ==========================
register      node      takes effect in   core reset alone           ring reset alone
============  ========  ================  =========================  ==========================
``ID``        all       (constant)        no change                  no change
``CTRL``      top       ``clk``: port     the core falls back to     the register reads 0x03
                        enables           0x03, then asks for the    again, but the core keeps
                                          register and applies its   the value it last applied
                                          value, so the ring's       until the next ``CTRL``
                                          value survives             write
``CTRL``      slice     ``clk``:          as for the top, with 0x01  as for the top, with 0x01
                        ``CORRECT``
``SEQ``       top       (status)          the core's count returns   the copy reads 0x00 until
                                          to 0, and the copy         the first refresh after
                                          follows at the next        the reset ends
                                          refresh
``STATE``     top       (status)          bit 0 falls until the      as for ``SEQ``
                                          configuration is applied
                                          again
``CE_COUNT``  slice     (status)          the core's count is        as for ``SEQ``
                                          cleared, and the copy
                                          follows as for ``SEQ``
``UE_COUNT``  slice     (status)          as for ``CE_COUNT``        as for ``SEQ``
============  ========  ================  =========================  ==========================

Note the one case where the ring and the core disagree: after a ring reset
alone, ``CTRL`` reads its default while the core still runs on the value
written before the reset. Software that resets the ring should write ``CTRL``
again.

The status crossing stops while ``rst_n`` is low, so during a core reset
``SEQ``, ``STATE``, ``CE_COUNT`` and ``UE_COUNT`` still read the values from
before it. A read sent 12 ``ring_clk`` cycles after ``rst_n`` rises returns
the values of the new start. The configuration can be applied again before
the first refresh, so the fall of ``STATE`` bit 0 need not be seen on the
ring at all.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Each node copies its ``CTRL`` register to the core by a four-phase request
and acknowledge handshake, once after every write to ``CTRL`` and once after
every core reset, when the core asks for it. The core applies the new value
at most 12 ``ring_clk`` cycles after the frame's last byte has passed the node,
unless a ring reset reaches the node first.
Read-only status crosses back the same way and is refreshed continuously, so
a read returns a value at most 12 ``ring_clk`` cycles old. After a core reset
a slice sends no write-back until its node has applied the configuration, and
the top keeps ``rpN_ready`` low until the top node has applied its own.

Ports of the home slice
-----------------------

Besides the LLC link, ``pwo_slice`` has these ports. All are synchronous to
``clk`` except the ring ports, which are synchronous to ``ring_clk``.

==================  ====  ====  ==============================================
port                dir   bits  description
==================  ====  ====  ==============================================
``clk``             in    1     core clock
``rst_n``           in    1     core reset, active low, synchronous, from a
                                register of the top
``ring_clk``        in    1     ring clock
``ring_rst_n``      in    1     ring reset, active low, synchronous to
                                ``ring_clk``, from a register of the top
``busB_valid``      in    1     bus B (0, 1) carries a write for this slice
``busB_seq``        in    9     its sequence number
``busB_addr``       in    46    address
``busB_attr``       in    12    attributes
``busB_mask``       in    64    byte enables
``busB_data``       in    512   data
``busB_ecc``        in    64    check bits
``rel_ptr``         in    9     release pointer, the oldest unreleased
                                sequence
``ack_vec``         out   32    commit acknowledge vector
``queue_credit``    out   2     bit B returns one entry of queue bank B
``ring_in``         in    8     ring bytes from the previous node
``ring_out``        out   8     ring bytes to the next node
``scan_en``         in    1     scan shift enable
``scan_in``         in    8     scan chain inputs
``scan_out``        out   8     scan chain outputs
==================  ====  ====  ==============================================

The bus fields other than valid are broadcast to all eight slices, to slices
2, 3, 6 and 7 one cycle later than to the others, and each slice sees both
buses from the same stage. A write on bus B enters queue bank B. The top sends a write on bus B only while it holds a
credit for that bank (``QUEUE_DEPTH`` after reset), and in one cycle the top
sends at most one write on each bus. When both buses carry a write in one
cycle, the write on bus 0 is the older.

Bit j of ``ack_vec`` describes the sequence number s in [P, P + 32) with
s mod 32 = j, where P is the ``rel_ptr`` value that the slice received one cycle
before ``ack_vec`` is valid: it is 1 when s is held by this slice, committed
and not yet released. The top's release sequencer ORs the eight vectors and
moves the pointer past every committed sequence from its current value, at
most 32 a cycle. The commit loop is four register stages: the slice's
``ack_vec`` register, the sequencer's input register, the pointer register and
the slice's pointer register. When the oldest unreleased write's committed bit
is set at edge c, every slice's pointer register holds the new pointer from
edge c + 4.
