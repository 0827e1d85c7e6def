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

Two runs end with a directed phase, because random traffic did not reach
these cases.

``wrap`` sends 256 consecutive writes to slice 0, so that every window index
of that slice is used once. The home agent of bank 0 grants them in request
order, 14 cycles apart, so each write drains first and then waits at the
release front for its own grant. A write that is released along with the one
before it (an index that commits at the drain) is written back before its
grant or less than 5 cycles after it, which the release rule rejects. The
spacing is about the shortest time from a grant to its write-back, and the
phase takes about 3,600 cycles.

``recall`` takes the slices in pairs (0 and 4, 1 and 5 and so on). Each bank
of a pair keeps its write credits while its slice receives 68 writes, which
fill the 64 data slots. Four more writes then stay in the queue. Each one is
granted, recalled a cycle later and returned, and its new request must carry
the address of its queue entry. The four addresses are all ones, all zeros and
the two alternating patterns, moved to the slice, so every address bit outside
the hash field is seen both set and clear.

Results
-------

These figures come from the work tree with the directed phases, each from the
command given.

==========================  ====================================  ==========================
check                       figure                                command
==========================  ====================================  ==========================
bench, top                  12 of 12 runs pass, 5.1 s simulated   ``--only design,bench``
mutants, all modules        26 of 30 caught (87%, bar 85%)        ``--only mutants``
mutants, control logic      18 of 20 caught (90%, bar 70%)        ``--only mutants``
coverage, top               lines 99.3% (600 of 604), branches    ``--only coverage``
                            98.7% (223 of 226)
coverage, slice 0           lines 99.5% (433 of 435), branches    ``--only coverage``
                            98.8% (165 of 167)
==========================  ====================================  ==========================

Each command is ``signoff run signoff/tain_pwo.toml`` (``pwo_slice.toml`` for
the slice) with the options shown. No coverage exclusion is needed. The lines
not reached are the default arm of the recall state machine (no input leads
to an unused state code), a new request after a recall that has to wait for a
request credit, and the arm of the release sequencer for a pointer that has
moved two blocks past the one its ack words were built on.

Surviving mutants
-----------------

Mutants are drawn on single instances and single window indices. The wrap and
recall phases catch mutant 25 (the early bit of index 242 in slice 0 stuck
set) and mutant 28 (bit 22 of the queue lookup address in slice 0 stuck
clear). These survive:

======  ===========================================  ==============================================
mutant  change                                       why no run catches it
======  ===========================================  ==============================================
0       slice 0, index 232 keeps its released bit    Seen only when a write 512 sequences later is
        when the index is freed                      recalled while still queued in slice 0, and
                                                     the write 256 later went to another slice.
10      slice 1, the recall state machine does not   The root gate can only close on the state
        hold the root clock gate open                machine after the recalled write has left by
                                                     its write-back. It then waits for the next
                                                     activity, and a recall arriving meanwhile is
                                                     answered at most one wait later, inside 64
                                                     cycles. We know of no output it changes, and
                                                     the proof did not finish.
26      slice 1, index 37 is released by the         Seen only through a recall of a queued write
        pointer while no write holds it              whose tag came round 512 sequences after a
                                                     write of another slice, with no slice 1 write
                                                     at that index in between.
29      slice 2, the ack term of index 71 counts     Seen only when the pointer jumps from above
        whenever the pointer offset is above 7       offset 7 of one block onto an ungranted write
                                                     at offset 7 of the next, while index 71 of
                                                     slice 2 is committed ahead. A probe saw the
                                                     term differ 25 times over the eleven traffic
                                                     runs, never at the front.
96      slice 0, a recall taken from the stash       Seen only when a recall arrives while the one
        keeps the released flag of the one before    before, already answered by its write-back,
                                                     still waits, and the second write is not
                                                     released.
103     slice 4, the write-back stage term of the    It only opens the root gate in more cycles.
        busy signal inverted                         We know of no output it changes.
======  ===========================================  ==============================================

Each of mutants 0, 26 and 29 needs a sequence aimed at one index of one
slice. A sweep over every index of every slice would take tens of thousands
of cycles per run, so we leave them to the margin that the bars allow.

The slice's own mutant runs (the whole sign-off runs of c10 and c12, 30
mutants, 93.3% caught, 95% of the control ones) left the same three
survivors, for which no better test has been written yet:

======  ===========================================  ==============================================
mutant  change                                       status
======  ===========================================  ==============================================
0       ``~free_hit[index]`` stuck at 1 in the       not analysed
        window's released flags
3       the ring node's ``cfg_request_core &&        not analysed
        !cfg_ack`` condition inverted
109     ``core_rst_n`` stuck at 1 in the reset of    not analysed
        the write-back's ``llc_wr_valid``
======  ===========================================  ==============================================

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

None of them has been diagnosed yet, so each may be a fault of the RTL or of
the bench's models. They stand as misses. Over 30 seeds the sustained run
averaged 1,995.8 writes per 1,000 cycles, with a lowest of 1,985 and one seed
under the 1,990 of the specification.

Checking the checks
-------------------

``tests/cases/tb_window_faults.sh`` builds the bench on a copy of the RTL with
two deliberate faults (``tests/cases/tb_window_faults.patch``): index 242 of
every slice keeps an early grant, and the queue lookup loses address bit 22.
It passes only when ``wrap`` fails on the release rule and ``recall`` fails on
the address of a new request. It runs in ``make function``.
