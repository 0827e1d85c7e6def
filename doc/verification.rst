Tain-PWO verification
=====================

Both levels are verified by one self-checking testbench of the top level,
``tain_pwo_tb``. It was written from the Tain-PWO plan and the Tain-PWO
interface, and it tests slice 0 where it stands for the slice-level sign-off.
The bench keeps a reference of every write (its slice, tag, state, corrected
data and poison bits) and an image of the LLC, and each LLC bank has a home
agent model that returns credits, grants in any order allowed, and recalls.
Every write-back is checked for order, fields, data, the release rule and the
credit it used. The twelve runs and what they cover are listed in the plan,
section Verification.

Sign-off runs the bench, measures its coverage of the RTL and plants mutants
in the RTL. CI runs all three at the top level and the first two at the slice
level (``make function``).

Directed phases
---------------

Three runs end with directed phases, because random traffic did not reach
these cases.

``wrap`` sends 256 consecutive writes to slice 0, so that every window index
of that slice is used once. The home agent of bank 0 grants them in request
order, 14 cycles apart, so each write drains first and then waits at the
release front for its own grant. A write that is released along with the one
before it (an index that commits at the drain) is written back before its
grant or less than 5 cycles after it, which the release rule rejects. The
spacing is about the shortest time from a grant to its write-back, and the
phase takes about 3,600 cycles.

``wrap`` then makes the release pointer jump across block boundaries. The
pointer waits at offset 31 of a block while every write up to offset k - 1 of
the next block is granted. The write at offset k is held back, since the home
agent treats its line as foreign. Slice 2 holds granted writes at offset k of
the six other blocks of its window, whose ack terms must stay out of the ack
word. When the waiting write is granted, the pointer must stop at offset k.
The held write is granted 30 cycles later, so a wrong release shows as a
write-back before its grant. Each offset from 0 to 30 is taken twice, the
second time with the pointer two blocks further round, so each block of the
window is ahead of the pointer in one of the two passes. Three spare jumps
between the passes keep seven offsets in a row distinct, because a write that
slice 2 must hold committed cannot also be a held one. The 65 jumps take
about 3,000 cycles. The task takes the slice as an argument, and slice 2 is
where mutant 29 survived.

Each jump also checks when the writes leave. The grant of the write at offset
31 moves the pointer to offset k in one step, and every slice holds the new
pointer from the same edge. A slice whose older writes have all been written
back therefore sends its first write of the run in the cycle in which the
write at offset 31 is written back. With the pointer at offset 31 of block 0,
the writes at offsets 0 to k - 1 of block 1 reach the ack word only through
the window's second-block term of block 1. Without that term (slice mutant
22 of the current draw) the pointer stops at the block boundary for one more
turn of the commit loop, and those writes leave four cycles late but still in
order, so only their timing shows the fault. The pointer waits in block 0 of
the window in one jump out of every eight.

The timing can only be judged for a slice that has nothing older left to
write back, so the phase waits before each jump until every write older than
the one at offset 31 has been written back. Every slice is then idle, and
every jump is timed. A jump whose write at offset 31 still has an older write
of its slice open at its grant, or has not been written back 30 cycles after
it, fails the run. The bench before this only timed the jumps in which the
slices happened to be idle, 12 of the 65 in the default seed's run. The only
one of them out of block 0 had k = 0, with no write to time, so the mutant
survived. The wait adds about 1,500 cycles to ``wrap``.

``recall`` takes the slices in pairs (0 and 4, 1 and 5 and so on). Each bank
of a pair keeps its write credits while its slice receives 68 writes, which
fill the 64 data slots. Four more writes then stay in the queue. Each one is
granted, recalled a cycle later and returned, and its new request must carry
the address of its queue entry. The four addresses are all ones, all zeros and
the two alternating patterns, moved to the slice, so every address bit outside
the hash field is seen both set and clear.

``recall`` then holds the request credits of each slice in turn. The bank
keeps them while eight writes arrive, so every credit is used. The younger of
the first two is granted, recalled and returned, and its new request waits for
a credit. The older one is granted next and recalled a cycle later, and the
commit already on its way releases it, so it must leave by write-back with no
return. The phase fails if the older write is returned instead.

With slice 0's request credits all held, ``recall`` next recalls ten of its
granted writes one after another, each as soon as the one before has been
answered. Every answer must come 8 to 64 cycles after its recall, although
the new requests of the returned writes wait for credits throughout. Once the
bank lets the credits go, every returned write must send its new request
within 200 cycles. The run ends with the same phase in slices 1 to 7, because
the mutant draw changes one slice only. It adds about 425 cycles a slice.

A recall that arrives while the recall unit is still busy waits in its stash.
``recall`` reaches it by recalling a write 3 to 8 cycles after its grant, at
both cycle parities, and then recalling an unreleased younger write as soon as
the older write's write-back is seen.

The last phase of ``recall`` recalls a queued write at every window index of
slices 0 and 1. It starts with a core reset, which leaves every index free
with wrap 0, and then sends five blocks of 256 writes from ``rp0`` alone, so
that each write's sequence number is known in advance.

=====  ==========  ===========================================================
block  sequences   home slices
=====  ==========  ===========================================================
0      0-255       slice 0, the last 68 with the write credits of bank 0 held
1      256-511     slices 2 to 7, then 68 writes to slice 1 with the write
                   credits of bank 1 held
2      512-767     slice 0, each write recalled while queued
3      768-1023    slices 2 to 7
4      1024-1279   slice 1, each write recalled while queued
=====  ==========  ===========================================================

The held credits leave 64 writes in the data slots of each slice, so a write
of blocks 2 and 4 waits in its queue until the bank lets one credit go, which
it does after each return. In slice 0 every index then holds a write that
was freed with wrap 0 in block 0. In slice 1 the pointer passes every index
with wrap 0 in block 2 while no write of slice 1 holds it. A released flag
left over from the free or from the pass would take the recall as answered,
and no return would come. Note that the window of a slice sees the pointer
pass only while the slice's root clock gate is open, which is why slice 1
takes its 68 writes before block 2 and not after the core reset. They leave
its indices 188 to 255 with wrap 1, so those indices are not tested in slice
1. The phase takes about 7,000 cycles.

``ring_reset`` ends with a CTRL write that clears ``CORRECT`` in slice 7,
cut short by a ring reset that reaches the node on the edge of the frame's
status byte. The node has written CTRL and loaded the hold register of the
configuration crossing, but the reset clears the request before the core sees
it. The frame is lost, the core keeps ``CORRECT`` set and CTRL reads its
default again. Eight writes to slice 7 then carry a single data error each,
one in every word, and each must be written back corrected. A node takes the
reset on the fourth ring edge after the port, and the master stops sending as
it asserts the reset, so only a node from hop 4 on can be caught this way.
Slice mutant 3 loads ``cfg`` from the hold register in every cycle in which
no request waits for its acknowledge, so it applies the lost value once the
ring is back and the eight writes leave uncorrected. The phase adds about 630
cycles.

The bench's ring model takes a CTRL write as lost when the reset reaches its
node no later than the status byte. One edge later the status byte passes
the node with its ack, but the RTL still drops the write, because the request
and the reset reach the core on the same edge and the reset wins. The
interface allows this, since a CTRL write whose crossing a ring reset stops is
not applied even when its frame comes back acknowledged. The bench does not
set this case up, and its model would expect the new value there.

Revision checks
---------------

The slice's revision frees a window index when the header of its write-back
is read, answers a recall that crosses a started write-back from the tags it
keeps, and gates each block of 32 window indices on its own. These checks were
added for it.

Sustained rate
~~~~~~~~~~~~~~

The bench's grant bound (``GRANT_BOUND``) is the interface's bound for full
throughput: 104 cycles, or 48 at a window depth of 128 (Tain-PWO interface,
section Throughput and latency).
``sustained`` grants every request exactly that many cycles after it, counts the
writes accepted in the 2,000 cycles after a warm-up of 400, and fails under
1,990 writes per 1,000 cycles. It then grants at 120 cycles (``GRANT_LATE``)
and measures again, which is printed but not judged. The first bound can be
changed with ``+grant_bound=N`` to measure other points.

=======  ====================================  ==============
grants   writes per 1,000 cycles, seeds 1-5    default seed
=======  ====================================  ==============
96       1,998  1,999  1,999  1,999  1,999     1,998
112      1,998  1,999  1,999  1,990  1,999     1,991
120      1,973  1,969  1,970  1,965  1,973     1,969
=======  ====================================  ==============

At 120 cycles the round trip is about 127, so the window runs nearly full and
the rate falls as the model predicts. The rate at 112 is close to the limit.
Over seeds 1 to 20 it ranges from 1,989 to 1,999, and seed 10 fails the run
with 1,989. The default seed passes with 1,991. One more cycle in the unit's
share, such as a register stage on the spine, will show here first. At 116
cycles seeds 1 to 3 gave 1,996, 1,986 and 1,998.

Recall across a write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

A recall that reaches a slice after the header of its write was read finds
the window index already free. ``recall`` sets this up in every slice. The
bank holds its write credits while 17 writes arrive, so four leave and the
other 13 wait, granted and released. For each waiting write the bank lets one
credit go and recalls the write 0 to 12 cycles later. Every recall must be
answered by the write-back, the bank must see no return, and the write-backs
must keep the release rule and sequence order.

After those 13 trials one more write waits, and the bank recalls it in the
very cycle in which its write-back is on the link. A home agent that registers
its inputs has not yet seen that write-back when it decides the recall, so
the recall is legal, and the write-back answers it. In the slice the recall
then meets the write-back in the cycle after the send, which only the output
stage's tag register still covers (the Tain-PWO plan, section Home slice).
The bench's agent takes the recall as answered at once, so a return that
follows fails the run. The phase fails unless recalls came at each distance
from 0 to 6 cycles before their write-back, which covers the header read to
one cycle after the send. It adds about 2,700 cycles.

Tag reuse after an idle stretch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request reuses the tag of the write 512 sequences older. It waits only while
that older write is in its slice and not yet sent (the Tain-PWO interface,
section Requests). ``sparse`` ends with four slices at a time getting one
write and then, 512 sequences later, the next write with the same tag, with
no write of their own in between. For example, slice 0 takes seq 328 and
seq 840, slices 1 to 3 take the three sequences after each, and the 508
writes from seq 332 to seq 839 go to slices 4 to 7. The older
write-back left long before, so the new request must leave as soon after its
transfer as the older one did. The writes come from ``rp0`` alone, so every
sequence number is known in advance. The phase adds about 1,100 cycles.

Lone writes across a wrap
~~~~~~~~~~~~~~~~~~~~~~~~~

An index free that finds its block gate closed leaves the index held, and
the slice stops the next time a write lands on that index. In ``sparse`` the
72 isolated writes (sequences 0 to 71, each one to slice ``seq mod 8``) are
followed by writes to random slices up to sequence 255, and then sequences
256 to 327 go to the slices of 0 to 71 again. For example, seq 0 and seq 256
both use index 0 of slice 0. ``wrap`` ends with one lone write to each slice
and the same round. Each run fails naming the slice and sequence that did not
leave within 1,000 cycles.

Register ring
~~~~~~~~~~~~~

The ring runs check every register of every node against the Tain-PWO
interface, section Register ring. A read of ID or CTRL is compared with the
bench's register model, and a read of a status register with the bench's own
count: the writes accepted since the last core reset for ``SEQ``, 0x01 for
``STATE`` in an idle unit, and the corrected and poisoned words of each slice
for ``CE_COUNT`` and ``UE_COUNT``. Every frame's four bytes are compared as
they come back, so each access is also checked for its ack or error bit and
for B2 left unchanged after an error. One task reads all 36 registers, and
the runs call it at the points below.

=====================================  ==============  ==========================================
what is checked                        run             how
=====================================  ==============  ==========================================
every register's value at reset        ``ring``        all 36 read after power-up
RW: ``CTRL`` reads back what was       ``ring``        0xFF, 0x00, 0x55 and 0xAA at every node
written
RO: a write is refused and changes     ``ring``        ``CTRL`` written first, each RO register
nothing                                                then written with other data and read in
                                                       the next frame, then all 36 read
addresses above 3 are refused          ``ring``        4, 0x41 and 0xFF read, 0x05, 0x7F, 0x80,
                                                       0x81 and 0xFD written, then all 36 read
core reset alone: ``CTRL`` survives    ``core_reset``  every node's ``CTRL`` away from its
and is applied                                         default, rp1 must stay disabled and slice
                                                       6 must not correct, then all 36 read
core reset alone: counts start again   ``core_reset``  all 36 read once the traffic after a
                                                       reset in mid-traffic has drained, and
                                                       from 12 ring cycles after a reset of 800
                                                       cycles
ring reset alone: registers return to  ``ring_reset``  ID and ``CTRL`` at every node, ID written
their defaults                                         and refused
ring reset alone: the core keeps its   ``ring_reset``  the top keeps rp1 disabled and slice 5
configuration                                          keeps ``CORRECT`` cleared until the next
                                                       write
ring reset alone: the core's counts    ``ring_reset``  all 36 read after the last of four ring
are kept                                               resets
=====================================  ==============  ==========================================

A read-only register is read in the frame right after the write to it,
because the status crossing refreshes the copy within a few ring cycles and
would mend a write that wrongly reached it. The writes to the read-only
registers carry other data than the ``CTRL`` write before them, since a
write that wrongly reaches ``CTRL`` would otherwise leave it as it was. The
addresses 0x05, 0x81 and 0xFD end in 01, so a node that decodes only the
low two bits takes them as writes to ``CTRL``.

During the long core reset ``core_reset`` reads every status register and
accepts its old value or its reset value. The status crossing is stopped in
that time, and the RTL returns the old values (``SEQ`` 0xBC where 0x00 is
the new start). The interface now says this, since it gave the core's side
alone. The short time after a ring reset in which a status copy still reads
0x00 is not checked, because the first refresh can come before the first
frame that the node serves.

Cost
~~~~

Sign-off's bench check at the top (``--only lock,design,bench``), default
seeds, before and after these checks. Most of the added time is the second
half of ``sustained`` and the longer ``ring`` run. The 12 runs stay well
inside the 40 seconds that sign-off allows.

===============================  ========  ========
figure                           before    after
===============================  ========  ========
bench simulation, 12 runs (s)    5.9       7.7
bench check (s)                  75.5      95.7
``sustained`` run (cycles)       2,649     5,077
``recall`` run (cycles)          13,710    15,804
``ring`` run (cycles)            6,448     10,402
``ring_reset`` run (cycles)      3,991     5,001
``sparse`` run (cycles)          3,667     3,967
``wrap`` run (cycles)            9,441     10,045
===============================  ========  ========

The bench's watchdog now ends a run at 24,000 cycles. Coverage passes at both
levels (top 99.4% of lines and 98.3% of branches, slice 99.5% and 98.2%).
The mutant checks have not been run again with these checks.

Mutants of the current draw
---------------------------

The recall change of 4bd4c86 changed the RTL and so the draw. ``make
function`` on 650b8dc drew the top's mutants again: 30 of 30 caught, and 15
of 20 in control logic (at least 14). The slice's own draw was not run on
this RTL. The five survivors were all in the control draw, and the bench of
7d690f9 catches two of them. Sign-off's lock, design, bench, coverage and
mutant checks passed on that bench, with 30 of 30 caught and 17 of 20 in
control logic. The 12 runs took 9.9 s of simulation and the mutant check
657 s.

======  ==============================================  ==========================================
mutant  change                                          status
======  ==============================================  ==========================================
92      slice 1, ``(retry_state_q == HOLD) &            caught in ``recall``, a returned write
        retry_take`` inverted in the recall unit's      waiting for a request credit never asks
        ``pick``                                        again
99      slice 3, the root gate's own terms stuck at 1   survives in sign-off, caught in ``idle``
                                                        by the root gate probe
105     slice 7, ``retry_state_q == HOLD`` stuck at 0   survives, later new requests after a
        in ``pick``                                     chain of returns
107     slice 5, ``retry_take`` inverted in the         caught in ``recall``, as 92
        ``HOLD`` term of ``pick``
109     slice 4, ``start_q | retry_read_q`` inverted    survives in sign-off, caught in ``idle``
        in the write-back's busy term                   by the root gate probe
======  ==============================================  ==========================================

Mutants 92 and 107 let the recall unit pick the next pending write while the
write it holds still waits for a request credit. The held write has already
left the pending set, so its new request never leaves, and the pointer stops
at it. Only slice 0 kept several returned writes waiting for credits, so the
phase now runs in every slice (see ``recall`` in Directed phases). Both fail
that phase's check that every returned write asks again, for example
``llc5 returned seq 1325 sent no new request within 200 cycles of the credits
coming back``. ``recall`` takes 22,274 cycles with the default seed (19,294
before) and 22,283 to 22,487 with seeds 1 to 4, under the watchdog's 24,000.

Mutant 105 lets the unit pick the next pending write only from its free
state, so the new requests of a chain of returned writes leave later. In the
held-credit phase of slice 0, with the change in every slice, the ten new
requests left 5 and then 6 cycles apart with credits at hand, and with the
mutant the second one left 2 cycles later and the rest kept the same spacing
after it. Each of them first reads its address from the window header on an
odd cycle. The interface gives no time for a returned write's new request. It
says only that the request needs a credit, goes ahead of the fresh requests
and leaves one at a time as credits come back. Its three edges from a credit
pulse to the request hold for a request that waits only for that credit,
and these requests wait for their addresses as well, since the design itself
sends them 6 cycles apart while it holds credits. The mutant therefore stays
a survivor.

Mutants 99 and 109 only keep a slice's root clock gate open, as 98 and 106 of
the earlier draw did. No port shows them, so they survive sign-off's mutant
check, and the root gate probe catches both (see Clock gating). Mutant 109
makes the write-back's busy high in every cycle except those in which a start
or a recall read is alone in the pipeline. In such a cycle the order FIFO's
valid or the recall unit's busy holds the gate open, so the enable is never
lower than the design's.

Sign-off's checks were run again on f0c5864, which adds the probe and leaves
the RTL and the sign-off bench as they were. At the top, lock, design, bench,
coverage and mutants passed with 30 of 30 caught and 17 of 20 in control
logic, with the same survivors 99, 105 and 109. The 12 runs took 7.0 s of
simulation, coverage read 99.1% of lines and 98.4% of branches, and the
mutant check took 1,164 s on three cores of a machine shared with a layout
run. The slice's lock, design, bench and coverage checks passed on the same
commit, with 99.2% of lines and 98.3% of branches.

The tables below are those of eff6973 and 4308126.

Both levels' mutant checks were run on the RTL of eff6973 (unchanged since),
first with the bench of that commit and then with the bench of 4308126. That
bench adds the pointer jump timing of ``wrap``, the recall in the cycle of
its write-back and the tag reuse phase described above. Each level was run
with its own output folder, for example ``signoff run
signoff/pwo_slice.toml --only mutants --out build/mut/slice_final``, on four
cores of a machine shared with layout runs. The top draws its mutants on
single slice instances, while the slice's own draw puts each mutant in all
eight copies. ``make function`` on 4308126 drew the top's mutants again with
the same result (740 s).

==========================  ==================  ==================
figure                      bench of eff6973    bench of 4308126
==========================  ==================  ==================
top, all modules            30 of 30 (100%)     30 of 30 (100%)
top, control                17 of 20 (85%)      18 of 20 (90%)
slice, all modules          27 of 30 (90%)      29 of 30 (96.7%)
slice, control              19 of 20 (95%)      19 of 20 (95%)
top mutant check            710 s               680 s
slice mutant check          262 s               260 s
==========================  ==================  ==================

Besides these, the top's draw replaced one mutant that its proof showed to
change no output (a clock gate's ``scan_en`` pin stuck at 1), and the slice's
control draw replaced one.

=====  ======  ==============================================  ==========================================
draw   mutant  change                                          status
=====  ======  ==============================================  ==========================================
top    98      slice 3, the root gate's own terms              survives, keeps the root gate open
               (``queue_busy | order_valid | writeback_busy
               | recall_busy``) stuck at 1
top    104     slice 0, the write-back's ``free_stage_q``      caught in ``sparse``, tag reuse after an
               read inverted                                   idle stretch
top    106     slice 4, ``start_q | retry_read_q`` inverted    survives, keeps the root gate open
               in the write-back's busy term
slice  18      ``sent_q`` stuck at 0 into ``free_stage_q``     caught in ``recall``, a recall in the
                                                               cycle of its write-back
slice  21      the header stage's term stuck at 0 in           survives, equivalent
               ``request_started``
slice  22      bit 0 of ``new_block + 1`` stuck at 0 in the    caught in ``wrap``, the pointer jumps
               window's second-block match of block 1          timed with every slice idle
slice  90      ``~stash_valid_q`` inverted in the recall's     survives, every return one cycle later
               ``start_arrival``
=====  ======  ==============================================  ==========================================

Mutant 104 keeps the tag of the slice's last write-back among the started
write-backs in every cycle but the one after the send. A request with that
tag, from the write 512 sequences younger, then waits until another
write-back of the slice replaces the tag. When the younger write is the
slice's next write, no such write-back comes and the slice stops. The random
runs never send a slice two writes 512 apart with none between them, which
the tag reuse phase does for every slice.

Mutant 18 loses the output stage's tag in the cycle after the send, where a
recall sent in the cycle of the write-back lands. The window no longer holds
the index, so the recall passed to the window would clear the early grant of
the write waiting for that index, and the recall unit returns a line that has
been written back. The bench's agent could not send such a recall before.

Mutant 22 is the old slice mutant 21 under a new number. The pointer jump
check that was meant for it timed too few jumps (see ``wrap`` in Directed
phases).

Mutants 98 and 106 change only the enable of a slice's root clock gate. The
write-back's busy term feeds nothing but that enable, and with either mutant
the enable is nearly always 1. A register behind an open gate reloads its own
value in every cycle in which the gate would have been closed, because every
event that changes it is among the enable's terms (the Tain-PWO plan, section
Clock gating). The only effect is power, which the RTL bench cannot see, and
the gate itself can only be watched from inside the design (see Clock
gating).

Mutant 21 is equivalent. In the cycle of the header stage the window still
holds the index of the write being written back, with its wrap bit, because
the index free that the header stage sends clears it only at the next edge.
A request with the same tag therefore already waits on ``request_held`` in
that cycle, and the header term of ``request_started`` adds nothing. The
held bit is set by the drain and cleared only by that free, and the write-back
could only start once the index was released, which implies held. The
mutant's other two copies of the same function, in ``recall_started`` and
``check_started``, are not changed by it.

Mutant 90 sends a recall that finds the recall unit idle through the stash,
so the unit starts one cycle later with the same tag. The stash follows
write-backs of its tag from the cycle after the arrival, as the unit does in
its wait, so the answer is the same. Only the return and the new request move
by one cycle. In the earlier draw of c12b the shortest return came 11 cycles
after its recall, and 12 with the mutant, where the interface allows 8 to 64
(not measured again). Catching it would need a check of the exact return
latency, which neither the interface nor the plan gives, so it stays a
survivor.

The new checks lengthen six runs. The cycles below are the runs' own counts
with the default seeds, from a Verilator build of the bench outside sign-off.
The other six runs are unchanged.

==============  ==========  ==========
run             eff6973     4308126
==============  ==========  ==========
``sparse``      3,967       5,089
``wrap``        10,097      11,609
``recall``      15,750      16,379
``core_reset``  4,692       9,092
``ring_reset``  5,005       6,414
``ring``        10,419      14,671
==============  ==========  ==========

In ``make function`` on 4308126 sign-off's bench check read 8.0 s of
simulation for the 12 runs (5.9 s with the bench of 6235fea), inside the
40 s that it allows. Coverage passes at the top with 99.4% of lines and
98.3% of branches, and at the slice with 99.5% and 98.2%. With Verilator builds outside sign-off, ``wrap``,
``recall`` and ``sparse`` pass with seeds 1 to 5 and ``ring``, ``ring_reset`` and ``core_reset`` with
seeds 1 to 10. Gate-level simulation, the other seeds of the other runs and
every sign-off check outside lock, design, bench, coverage and mutants were
not run for these changes.

``make function`` passed on 4308126 in 30 min 6 s on four cores (the RTL's
sign-off sections at both levels and the three fault scripts, whose 13 runs
on faulty copies each failed on its own check). The rest of ``make ci``
(``make early floorplan-check``, on the same RTL, constraints and flow)
passed in 12 min 32 s, with the slice synthesized and placed again in its own
build folder.

Clock gating
------------

A slice's root clock gate shows at no port, so a mutant that only keeps it
open changes no output of the design. Sign-off's design check rejects a bench
that reaches inside the design (``bench/inside``), which is why the probe once
bound in the sign-off bench was taken out again. The gate is now checked by a
probe outside that bench, ``tb/pwo_tb_gate_probe.sv``.
``tests/cases/tb_mutant_faults.sh`` binds it into every ``pwo_slice`` of a
bench build of its own. The probe is not among the bench files of
``design.json``, so sign-off's bench, gatesim, coverage and mutant checks never
compile it and are not changed by it. Note that the check runs on the RTL
only, because it reads the slice's ``core_enable``, a name that no netlist
keeps.

The probe follows each slice at the slice's own pins. It counts the writes
that arrive on either bus and those that leave by write-back, and the slice's
registered reset clears the count. An idle stretch starts in the first cycle
in which the slice holds no write and sees no arrival, write-back, grant or
recall. The plan closes the root gate in the cycle after an isolated
write-back (w + 1), and a grant or a recall holds the enable for one cycle in
the same way, through the slice's LLC input registers. A slice must therefore
have its root gate enable low from the second cycle of every idle stretch,
and the probe fails the run otherwise. With the change of mutant 99, ``idle``
fails in its 69th cycle with ``slice 3 root clock gate open 2 cycles after
its last write-back, grant, recall or reset, with no write left``, and with
that of mutant 109 in the same cycle for slice 4.

On the RTL of f0c5864 the 12 runs pass with the probe, and every slice is
judged in every run, from 62 idle cycles (``collide``) to 18,437
(``recall``). The enable was high in the first cycle of an idle stretch and
never later, in the 12 runs and in seeds 1 to 3 of ``sustained``,
``quarter``, ``collide``, ``ecc``, ``backpressure``, ``sparse``, ``wrap``,
``core_reset`` and ``recall``. Of those 27 runs only ``backpressure`` with
seed 2 failed, on a check of the bench itself (``no write of slice 5 waited
for the tag of the write 512 before it``).

Results
-------

The directed phases of this section (queued recall sweep, stashed recall,
pointer jumps) were run with the bound probe in place: all twelve runs
passed, and the mutant draw of run cov19 then lost all but mutant 10. The
figures of the bench without the probe are those of the top's whole sign-off
run in ``runs/signoff.csv``.

==========================  ====================  ====================
figure                      before (fn19, cov19)  with the probe
==========================  ====================  ====================
bench simulation, 12 runs   9.4 s                 13.2 s
``recall`` run              5,041 cycles          13,596 cycles
``wrap`` run                6,368 cycles          9,375 cycles
mutant check                878 s                 1,226 s
mutants caught, all         26 of 30              29 of 30
mutants caught, control     17 of 20              20 of 20
==========================  ====================  ====================

Without the probe, mutants 96 and 104 survive again. The top's whole
sign-off run t19 caught 29 of 30 of all modules' mutants (mutant 10 survives)
and 18 of 20 control mutants (96 and 104 survive).

The checks added for the slice's survivors 3 and 21 were measured with
sign-off's bench check at the top (``--only design,bench``), before and after,
on a machine shared with layout runs. The difference in time is within the
spread between runs.

===============================  ========  ========
figure                           before    after
===============================  ========  ========
bench simulation, 12 runs (s)    10.9      10.6
``ring_reset`` run (cycles)      3,357     3,991
``wrap`` run (cycles)            9,404     9,404
===============================  ========  ========

The slice's mutant check has not been run again with these checks.

Earlier mutant draws
--------------------

Mutants are drawn on single instances and single window indices. Run cov19
left seven survivors on the RTL of that time. Four of them are now caught, each by
the run named, two change only a clock gate's enable, and the seventh is
equivalent under the rules of the LLC link.

======  ===========================================  ==============================================  ==========
mutant  change                                       what catches it                                 run
======  ===========================================  ==============================================  ==========
0       slice 0, index 232 keeps its released flag   queued recall sweep, the recall of seq 744 is   ``recall``
        when the index is freed                      never returned
10      slice 1, the recall state machine does not   equivalent, see below
        hold the root clock gate open
26      slice 1, index 37 is released by a pass of   queued recall sweep, the recall of seq 1061 is  ``recall``
        the pointer while no write holds it          never returned
29      slice 2, the ack term of index 71 counts     pointer jumps, a held write is written back     ``wrap``
        whenever the pointer offset is above 7       before its grant
96      slice 3, the slice's own root-gate enable    survives, the gate's enable shows at no port
        terms stuck at 1
97      slice 0, a recall taken from the stash       stashed recall, a return comes for a write      ``recall``
        keeps the released flag of the one before    that has been written back
104     slice 4, ``start_q | retry_read_q``          survives, the gate's enable shows at no port
        inverted in the write-back's busy term
======  ===========================================  ==============================================  ==========

Mutants 96 and 104 change no output. They only keep the root gate open,
which costs power and nothing else (see Clock gating).

Mutant 10 can close the root gate only in a cycle where the recall state
machine is away from idle with an empty stash while the slice holds no write
and no grant or recall arrives. The machine leaves idle only for a write that
is not yet released, and that write holds the gate open until its write-back
starts. Since it was not released when the recall arrived, its write-back
starts in the second cycle of the 8-cycle wait at the earliest, and the
write-back pipeline then holds the gate open for 8 cycles, to the end of the
check. A returned write stays in the slice until its new grant and its
write-back, so it holds the gate open for a stashed recall as well. A recall
answered by a write-back before the wait ended would let the next recall into
the stash. This needs the first write-back to start exactly two cycles after
its recall and the second one nine cycles after that, but the write-backs of
a slice all start in cycles of one parity. The same holds for each further
stashed recall. So the mutant changes neither an output nor the gate's enable
on any input that keeps to the link rules of the Tain-PWO interface. A
temporary probe outside the bench counted such cycles in all eight slices over
the twelve runs and found none. The proof of sign-off starts from any inputs,
such as a recall of a tag that was never granted, which is why it does not
close.

The slice's own draw in its whole sign-off run c12b (30 mutants, 93.3%
caught, 90% of the control ones) left four survivors. Two are now caught by
the directed phases, and the other two change only when an output moves,
within what the interface allows. They were reproduced by building the bench
around the mutated slice of that run and selecting each one, and on a copy
of the RTL with the change made by hand. Mutant 0 of the earlier runs c10 and
c12 (a released flag kept when its index is freed) is caught in c12b by the
queued recall sweep.

======  ===========================================  ==============================================
mutant  change                                       status
======  ===========================================  ==============================================
3       the ring node's ``cfg_request_core &&        caught in ``ring_reset``, the lost CTRL write
        !cfg_ack`` inverted as the condition that    is applied once the ring is back, and a write
        loads ``cfg``                                to slice 7 leaves uncorrected
21      bit 0 of ``new_block + 1`` stuck at 0 in     caught in ``wrap``, a write released with the
        the window's second-block match of block 1   one at offset 31 of block 0 leaves four cycles
                                                     after it
90      ``~stash_valid_q`` inverted in the recall's  survives, every return comes one cycle later
        ``start_arrival``
109     ``core_rst_n`` stuck at 1 in the reset of    survives, ``llc_wr_valid`` falls one cycle
        the write-back's ``llc_wr_valid``            later in a core reset
======  ===========================================  ==============================================

Mutant 90 sends a recall that finds the recall state machine idle through
the stash, so the machine starts one cycle later with the same tag. A
write-back of the tag in that cycle still counts, through the stash's own
released flag. The recall has already cleared the write's commit, and no new
grant can come before the answer, so the longer wait ends with the same
answer. Only the return and the new request move, by one cycle. In the runs
``recall`` and ``backpressure`` the shortest return came 11 cycles after its
recall, and 12 with the mutant, where the interface allows 8 to 64.

Mutant 109 leaves ``llc_wr_valid`` to follow the stage before it, whose own
reset clears it a cycle later. A write-back in that stage when the slice
takes the reset can then leave on the fifth cycle after ``rst_n`` falls at the
top's port, where the RTL's last one leaves on the fourth. At power-up the
unreset valid lasts one cycle longer in the same way. The interface allows
every valid to stay high for 6 cycles after ``rst_n`` falls, and the home
agents are in reset with the unit, so no port shows the change.

Runs with other seeds
---------------------

Sign-off runs each test with its default seed. A probe outside sign-off ran
the built bench with ``+seed=1`` to ``+seed=10`` on every test of the frozen
RTL (120 runs). Eight failed, in three kinds:

============  =====  ============================================================
test          seeds  first failure
============  =====  ============================================================
backpressure  2, 5,  ``llc1 return of seq 2864, released before its recall`` (seed
              9, 10  2), the same message on other banks for the other seeds
ring_reset    1, 6,  ``llc3 write-back seq 1680 data differs from the stored
              8      line`` in one bit (seed 1), the corrected line for seed 8
sustained     9      ``sustained rate 1985 writes per 1000 cycles, under 1990``
============  =====  ============================================================

Two of the kinds were faults of the bench and one was a fault of the RTL
(runs/s2_other_seeds.rst). With the fixes every test passes with its default
seed and with seeds 1 to 10 (132 runs).

In ``backpressure`` the bench took a recalled write as released once it and
every older write had been granted 24 cycles before the recall. A grant that
comes while its write still waits in the queue only sets the early bit, and
the pointer stops at that write until it drains (the plan, section Home
slice). The slice was right to return the line. The bench now also bounds the
cycle at which each write entered its slice's window, from its request and
from the write-backs that free its data slot and its window index, and counts
a write as released only when it and every older write were in their windows,
and granted, 24 cycles before the recall. In ten runs the bound was never earlier than the drain in
the RTL and at most 4 cycles later.

In ``ring_reset`` a write-back came 13 ns after a slice's ``CTRL`` write had
reached the node, and the core still applied the old ``CORRECT``. That is
allowed for 12 ring cycles, but the bench took the new value as certain
whenever the write-back and the cycle ten before it fell inside that crossing.
Inside a crossing either value is now accepted.

In ``sustained`` a burst to one slice filled bank 0 of its queue, because the
older write of every pair and every single write went on bus 0. The oldest
write then held every port although bank 1 of the same slice had room. The
reference model sends such a write alone on bus 1, and the allocator now does
the same. Over seeds 1 to 40 the run gives 1,992 to 2,000 writes per 1,000
cycles (mean 1,997.6), where it gave 1,985 to 2,000 (mean 1,995.7) with three
seeds under 1,990.

Checking the checks
-------------------

``tests/cases/tb_window_faults.sh`` builds the bench on a copy of the RTL with
two deliberate faults (``tests/cases/tb_window_faults.patch``): index 242 of
every slice keeps an early grant, and the queue lookup loses address bit 22.
It passes only when ``wrap`` fails on the release rule and ``recall`` fails on
the address of a new request. It runs in ``make function``.

``tests/cases/tb_window_depth.sh`` builds the bench at a window depth of 128
(``-DPWO_WINDOW_DEPTH=128``, which sets the unit's ``WINDOW_DEPTH`` and the
model's tags) and runs ``wrap``, ``sustained`` at the 48-cycle bound and
``burst`` across the first sequence wrap. ``burst`` sends three window depths
of writes to slice 0 from the two ports in turn and then as many to every
slice, with grants 1 to 8 cycles after the request. It is not one of the
twelve runs of sign-off. The script then builds the same bench with the slices
held at a depth of 256 (``tests/cases/tb_slice_depth_fault.patch``) and
expects each run to fail. At 128 and 48 cycles ``sustained`` gives 1,997
writes per 1,000 cycles on the default seed and 1,991 to 1,998 over seeds 1
to 10. It runs in ``make function``.

``tests/cases/tb_revision_faults.sh`` does the same for the revision checks,
with one fault in each copy of the RTL. It also runs in
``make function``.

========================================  ==================  ==============================================
fault (patch in ``tests/cases/``)         run                 first failure
========================================  ==================  ==============================================
block gate enable without the index       ``sparse``          ``slice 0 stopped at seq 256: window index 0
free, block assertion removed                                 was not freed after the lone write seq 0``
(``tb_gate_free_fault.patch``)            ``wrap``            stops in its random phase, on the watchdog
recall unit ignores started write-backs   ``recall``          ``llc6 return of tag 328 without a recall of
(``tb_started_recall_fault.patch``)                           it`` (``llc3`` and tag 239 before the bench
                                                              of 6235fea)
recall unit waits for the new request     ``recall``          ``llc0 no return within 64 cycles of the recall
of the write it returned before                               of unreleased seq 1263``
(``tb_credit_recall_fault.patch``)
a stashed recall is dropped               ``recall``          ``llc5 no return within 64 cycles of the recall
(``tb_lost_stash_fault.patch``)                               of unreleased seq 1410``
top CTRL bit 4 stuck at 0 on a write      ``ring``            ``ring_out byte 2 of frame 45 is ef, expected
(``tb_ctrl_bit_fault.patch``)                                 ff``, the top's CTRL read after 0xFF
ring reset keeps CTRL bits 3:2            ``ring_reset``      ``ring_out byte 2 of frame 19 is 0d, expected
(``tb_ctrl_reset_fault.patch``)                               01``, slice 0's CTRL after the ring reset
========================================  ==================  ==============================================

The gate fault passed the old ``sparse``, which never reuses an index. The
recall fault is already caught by the recall phases ahead of the new one.
Run alone on that copy, the new phase fails at its first trial (``llc0 return
of tag 8 without a recall of it``).

The register map checks of the Register ring section above added three faults
to this script, in two more copies of the RTL. The read-only write fault and
the ring reset fault act in different runs, so they share one copy. Each of
the three passed its run on the bench of 6235fea, whose ring runs are those
of eff6973, and each fails it on the bench of 4308126.

============================================  ================  ==================================================
fault (patch in ``tests/cases/``)             run               first failure
============================================  ================  ==================================================
a write to ``CE_COUNT`` or ``UE_COUNT`` of a  ``ring``          ``ring_out byte 2 of frame 176 is c1,``
slice also loads ``CTRL``                                       ``expected 5b``, slice 0's ``CTRL`` after the
(``tb_read_only_write_fault.patch``)                            read-only writes
a ring reset puts the top's applied           ``ring_reset``    ``rp1_ready is high while the port is disabled``
``CTRL`` back to its default
(``tb_ring_reset_config_fault.patch``)
writes decode only address bits 1:0           ``ring``          ``ring_out byte 3 of frame 211 is 01,``
(``tb_address_alias_fault.patch``)                              ``expected 02``, the ack of a write to 0x05
============================================  ================  ==================================================

``tests/cases/tb_mutant_faults.sh`` builds the bench on a copy of the RTL with
the change of each mutant that the current draw's new checks catch, and
expects the run named to fail on its own check. It also builds the bench with
the root gate probe (see Clock gating), first on the unchanged RTL, where all
12 runs must pass, and then with the changes of mutants 99 and 109. It runs in
``make function``.

============================================  ================  ==================================================
fault (patch in ``tests/cases/``)             run               first failure
============================================  ================  ==================================================
slice mutant 18, ``free_stage_q`` stuck at 0  ``recall``        ``llc0 return of tag 425 without a recall of it``
(``tb_crossing_recall_fault.patch``)
slice mutant 22, no second-block term for     ``wrap``          ``seq 3615 of slice 5 written back at cycle``
block 1 (``tb_second_block_fault.patch``)                       ``7011, seq 3616 of slice 2 at 7015, though``
                                                                ``one pointer step released both``
top mutant 104, ``free_stage_q`` read         ``sparse``        ``llc0 request of seq 840 never left, though``
inverted (``tb_stale_tag_fault.patch``)                         ``seq 328 with its tag was written back long``
                                                                ``before``
top mutant 107, ``retry_take`` inverted in    ``recall``        ``llc5 returned seq 1325 sent no new request``
``pick``, slice 5 alone                                         ``within 200 cycles of the credits coming back``
(``tb_held_retry_fault.patch``)
top mutant 99, the root gate's own terms      ``idle``          ``slice 3 root clock gate open 2 cycles after``
stuck at 1, slice 3 alone, with the probe                       ``its last write-back, grant, recall or reset,``
(``tb_root_gate_fault.patch``)                                  ``with no write left``
top mutant 109, ``start_q | retry_read_q``    ``idle``          ``slice 4 root clock gate open 2 cycles after``
inverted in the write-back's busy, slice 4                      ``its last write-back, grant, recall or reset,``
alone, with the probe                                           ``with no write left``
(``tb_writeback_busy_fault.patch``)
============================================  ================  ==================================================

The first three patches put each change in all eight slices. The other three
change one slice alone, where the draw put it, and choose the instance by its
name, which only a simulation copy can do. For mutant 107 the same change in
slice 0 would be caught by the phase's first pass. With flops at zero after
power-up the stale tag of mutant 104 is 0, so the first write to slice 0
already stops and only the watchdog reports it. That run therefore starts
from all ones (``+verilator+rand+reset+1``), as sign-off's mutant check does.
