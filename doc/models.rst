Tain-PWO models
===============

Ordering is the main job of Tain-PWO. A write is stamped, gets ownership
from its home agent, is released only when every older write is committed,
and is then written back by its slice in sequence order. We checked this
protocol with two Murphi models before the RTL, and we sized the input queue
and the home agent's latency bound with a cycle model in Python. ``make
model`` runs the Murphi models outside CI (rumur, verifiers built with
``-O2 -mcx16`` and two threads, five minutes per run). ``python3
model/pwo_model.py`` runs the reference model, and ``python3 -m unittest
model/test_pwo_model.py`` tests it.

Reference model
---------------

``model/pwo_model.py`` follows the unit cycle by cycle under full load. Both
root ports offer a write every cycle with a random line address. The
allocator stamps up to two writes a cycle in arrival order, with ``rp0``
first on a tie, and a lone stamp may take bus 1 when bank 0 of its slice has
no credit. Each slice has two queue banks of ``QUEUE_DEPTH`` entries and
drains the older head into the window every other cycle. A write waits at
the head while its window index is still held. Requests leave one a cycle in
stamp order, and a request whose tag is still open waits, with every younger
request of its slice (the Tain-PWO interface, section Requests). Write-backs
go out every other cycle against four write credits. The stage counts are
these:

===========================================  ======  ======
step                                         west    east
===========================================  ======  ======
stamp to the request on ``llcK_req_valid``   2       3
request to grant                             L       L
grant to the committed flop                  2       2
committed flop to the slice pointer          4       4
drain to the allocator's queue credit        3       4
===========================================  ======  ======

Slices 2, 3, 6 and 7 (east) sit behind the broadcast stage at the centre of
the spine, so they get each write one cycle later and return each queue
credit one cycle later than slices 0, 1, 4 and 5 (west).

The allocator's window check uses the pointer of the same stage as the
slices' pointer registers. Write s + 256 is stamped 128 cycles after write s,
and it needs the pointer past s, which the allocator sees L + 8 cycles after
s was stamped. The bound is therefore near L = 120, less the tail of the
request wait. The model also prints the expected LLC writes for a list of
writes (``pwo_model.py expect FILE``, one write a line: cycle, port, then
address, attributes, mask, data and check bits in hex). It gives each bank's
writes in order with tag, corrected data and poison bits.

Queue depth
~~~~~~~~~~~

At a grant latency of 64 the window never fills, so only the queue and its
credit loop limit the rate. The credit return counts from the drain to the
cycle in which the allocator can use the credit, for a west slice. An east
slice takes one cycle more on the return and one more from the stamp to its
queue. The last column has no broadcast stage, as the design had before it.
Writes per 1,000 cycles, lowest of three seeds of 50,000 cycles:

=============  =======  =======  =======  ===========
credit return  depth 4  depth 5  depth 6  depth 5, no
                                          stage
=============  =======  =======  =======  ===========
3              1990.6   1998.7   1999.8   1999.5
4              1983.8   1997.8   1999.6   1999.0
5              1974.5   1995.7   1999.4   1998.0
6              1963.1   1993.6   1998.8   1996.8
=============  =======  =======  =======  ===========

With the stage, depth 4 is left with 0.6 writes per 1,000 cycles of margin at
the design's credit return of three cycles and falls below 1,990 at four, so
``QUEUE_DEPTH`` stays at 5. Depth 5 keeps 1,993.6 even at six cycles. Without
the lone stamp on bus 1 and without the stage, depth 5 gives 1,999.1 and
depth 4 gives 1,991.7.

Grant latency bound
~~~~~~~~~~~~~~~~~~~

Every grant comes exactly L cycles after its request, which is the worst
case for a bound on every grant. The columns show the loop of four stages,
the loop with one or both of its spare stages, grants uniform in 1 to L
instead, the loop of four with requests that do not wait for their tag (C1
under `Counterexamples`_), and the loop of four without the broadcast stage.
Every column but the last has the stage. Depth 5, writes per 1,000 cycles,
lowest of three seeds:

====  ======  ======  ======  =======  ===========  ========
L     loop 4  loop 5  loop 6  uniform  loop 4, no   loop 4,
                                       tag rule     no stage
====  ======  ======  ======  =======  ===========  ========
112   1998.7  1998.7  1998.7  1998.8   1998.7       1999.5
114   1998.7  1998.6  1998.5  1998.9   1998.7       1999.5
116   1998.5  1997.5  1992.7  1999.0   1998.7       1999.3
117   1997.5  1992.7  1981.3  1998.8   1998.7       1998.6
118   1992.7  1981.3  1968.6  1999.0   1997.6       1995.7
119   1981.3  1968.6  1955.0  1998.0   1987.9       1987.8
120   1968.6  1955.0  1941.4  1990.7   1974.8       1976.2
121   1955.0  1941.4  1928.0  1980.8   1961.2       1962.2
====  ======  ======  ======  =======  ===========  ========

The rate holds at 1,990 up to L = 118 with the loop of four, as it did
without the stage, although the margin at 118 falls from 5.7 to 2.7. The stage
adds one cycle to the round trip of an east write only. A fifth loop stage
would take the bound to 117 and a sixth to 116. We propose a bound of 112 cycles, which leaves four cycles for stages
of the RTL that the model does not have. At ``WINDOW_DEPTH`` = 128 the same
run holds up to 54 with four stages, 53 with five and 52 with six, so the
bound there would be 48. The bench's ``sustained`` run gives every grant the bound
exactly. On the RTL it first held 1,990 only up to 96 cycles, because the RTL
holds a window index until the write-back has left, which the model does not,
and its allocator had no lone stamp on bus 1. With the lone stamp, seeds 1 to
10 hold 1,990 up to 108 cycles, and the bench's default seed up to 104. The
Tain-PWO interface states 104 cycles, and
48 at ``WINDOW_DEPTH`` = 128.

Message model
-------------

``model/murphi/pwo_messages.m`` keeps each unit's writes in flight as a list,
oldest first, with the released ones at the front. A write is stamped for
line A (slice 0) or line B (slice 1), sends its request in sequence order
within its slice once its tag is free, is granted, released in order and
written back in slice order, and can be recalled and returned. Each message changes the unit and
the agent in one step, so one state per write serves both ends of the link.
The home agent grants in request order per line and never to a unit while the
other unit owns the line, and it may recall any granted line at any time,
one recall per link. The tag is the sequence modulo four.

The model checks that no line has two owners, that every write-back is
owned and released, that LLC writes to a line land in arrival order, that a
request never carries a tag still open at the agent, and that every write of
both units can be written back from any state (rumur liveness) with no
deadlock. A run with a known fault stops at its first error, so only its
result is listed.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``messages``
     - unit 0 alone, window 4, six writes in flight
     - 1,637,868
     - 109 s
     - no error
   * - ``messages_two_units``
     - two units, window 2 each
     - 318,096
     - 9 s
     - no error
   * - ``messages_no_recall``
     - two units without recall
     -
     - 1 s
     - deadlock, as expected
   * - ``messages_tag_reuse``
     - window 4, requests without the tag rule
     -
     - 0 s
     - open tag, as expected

It leaves out the following:

* Two units with a window of four, which ran past five minutes.
* Two lines in one slice, so grants in any order within a slice are left to
  the reference model and the bench.
* The input queue, request credits and all cycle timing. There is one write
  credit per link.
* More than six writes in flight in one unit. The model's allocator waits for
  a write-back there, which the design does not, so a tag comes round at most
  once.

Commit-loop model
-----------------

``model/murphi/pwo_commit_loop.m`` follows the commit loop edge by edge with
two slices, a window of three, a sequence space of six and an ack vector of
two. Each window index holds held, wrap, committed, released and early bits.
The ack register is built on the slice's pointer, and the sequencer input
register, the pointer register and the slices' pointer registers follow it.
The allocator stamps when the sequence minus the slice pointer is below the
window and the slice's two-entry queue has room. A queued write enters the
window when its index is free, a grant for a write still in the queue sets
early, and early becomes committed when it enters. A recall clears committed
(or early) and starts the 8-cycle wait. At the end of the wait a released
write answers with its write-back and any other returns its line. Bank 0 may
withhold write credits for any time, so write s + 6 can arrive while write s
still holds their index.

Requests follow the tag rule, so a grant for a queued write comes only once
its index is free. The model checks that the pointer passes only writes that
are committed, or still owned during a recall wait, in their slice (a ghost
bit tells write s from s + 6). It also checks that the pointer stays inside
the window and that every queue can drain and every entry can be written
back from any state.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``commit_loop``
     - window 3, two slices
     - 737,627
     - 103 s
     - no error
   * - ``commit_loop_short_wait``
     - recall wait of 2 cycles
     -
     - 0 s
     - released without ownership, as expected

It leaves out the following:

* A window of eight, or of four, which had over six million states and ran
  past five minutes.
* Credit stalls in bank 1, which returns every credit in the next cycle.
* More than one link event in an edge, and a stamp in the same edge as one.
  Each of them may come in any edge, so this only shifts events by a cycle.
* The even and odd cycles of the slice RAMs. Drain and write-back may each
  happen in every cycle.
* Held writes older than eight sequences. The model's allocator waits there
  so that the ghost bit stays unique.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - counterexample
     - fix
     - bench run
   * - C1. A request reuses a tag whose grant still stands, so a recall or
       write-back with that tag names two writes.
     - The tag rule: a tag stays open until its write-back or return, and the
       request waits until then.
     - ``backpressure``, with the bench's agent flagging a request whose tag
       is open
   * - C2. Two units with crossed grants deadlock without recall.
     - Recall and return.
     - ``recall``
   * - C3. A recall wait shorter than the loop releases a write after its
       line is returned.
     - The 8-cycle wait.
     - ``recall``, with recalls 1 to 4 cycles after the grant
   * - C4. A stale committed bit moves the pointer past writes never
       stamped.
     - Committed is cleared as the pointer passes.
     - ``backpressure``

**C1** is the case behind the tag rule (the Tain-PWO interface, section
Requests), found by ``messages_tag_reuse`` with the rule switched off. Unit 0
stamps writes 0 and 1 to line A and 2 and 3 to line B. Writes 0 and 1 send
their requests, and write 0 is granted and released. The window now admits
write 4, to line A with tag 0, and its request leaves while write 0 still
owns tag 0 because its write-back has not been sent. From then on a recall
or a write-back with tag 0 can mean either write. No credit stall is needed.
Without the rule, the reference model sends 4 such requests per 100,000
cycles at L = 112 and 1,356 at L = 119. The rule costs one cycle of the bound
(table above). With it no grant can arrive while a write waits for an index
that an older write holds, so the case of the design review's S2 cannot
occur. The early bit is still needed for a grant that arrives while its
write waits behind another write or before its drain cycle. The other way
out would keep early requests and have the agent match a write-back to the
oldest grant of a tag and a recall to the youngest, which puts the ambiguity
into every home agent and into the slice's recall logic.

**C2** is the crossed-grant case that recall exists for (the Tain-PWO
interface, section Recall). Unit 0 stamps A then B, and unit 1 stamps B then
A. The agent of A grants unit 1's second write, and the agent of B grants
unit 0's second write. Each unit's oldest write then waits for a line that
the other unit holds until a write-back that waits for that oldest write.
With recall, both units write back every write from every state of
``messages_two_units``.

**C3**: a write is recalled in the cycle after its grant, when its ack bit
has already left the slice. The 2-cycle wait ends and the line is returned
before the pointer that this ack moved reaches the slice, and the slice then
releases the write. With the four-stage loop the model passes with a wait of
3 cycles, and the 8-cycle wait of the design covers a six-stage loop.

**C4** is the stale commit bit that the design review found (R1). We
reproduced it by hand, outside ``make model``, by leaving committed set when
the pointer passes and acking released entries. The pointer then ran past
the next sequence to be stamped. With committed cleared at the pass, the
model found no case in which the wrap-bit check of ``ack_vec`` matters (a
run without it passes). We kept the check as the plan states it.

Decisions
---------

These points are not settled by the Tain-PWO interface. We took them as
follows in the models:

* A recall and a write-back with the same tag in one cycle count as the
  recall first, so the write-back answers it.
* A request sent again after a return joins the back of the agent's request
  order for its line.
* The slice clears committed (or early) when a recall arrives and decides at
  the end of the wait. A write released by then answers with its write-back.
* The grant latency L counts from the cycle of ``llcK_req_valid`` to the
  cycle of ``llcK_gnt_valid``.
* A lone stamp may use bus 1.
