Bench runs with seeds 1 to 10
=============================

A probe outside sign-off had run every test with ``+seed=1`` to ``+seed=10``
and found eight failures of three kinds (doc/verification.rst). We built the
bench by hand with the command lines of sign-off's bench folder (Verilator
5.046, ``-DFUNCTIONAL``, the kit's clock gate model), reproduced all eight, and
traced each with a scratch copy of the RTL that printed the window bits of one
index, the queue of one slice and the allocator's reason for each stall. Two
kinds were faults of the bench and one was a fault of the RTL.

Returns in backpressure
-----------------------

.. code-block:: text

   BENCH FAIL cycle 2330: llc1 return of seq 2864, released before its recall at cycle 2319

The bench counted a recalled write as surely released when it and every older
write had been granted at least 24 cycles before the recall. In seed 2 every
write up to 2864 was granted by cycle 2289, but seq 2862 of slice 0 was
granted at 2253 while it still waited in slice 0's queue. Slice 0 had just
come out of its phase without write credits and was working off that backlog
at one write-back every other cycle. The grant set early on index 46, the
write drained at 2318 and committed there, and the pointer passed it at 2323. When slice 1 took the recall of 2864 at 2320, index 48 was committed but
not released and the pointer stood at 2862, so the return at 2330 was right.
The plan gives this behaviour (section Home slice, step 4), and the interface
now says that a grant for a queued write takes effect when the write drains.

The bench now bounds the cycle at which each write entered its slice's window,
from what the ports show. A slice drains its oldest write every other cycle
once the request has left, a data slot is free (the write 64 places earlier in
the slice has been written back) and its window index is free (the last older
write of the slice on that index has been written back). A recalled write
counts as surely released only when every older write was in its window, and
granted, 24 cycles before the recall. Over 29,000 writes of ten runs
(``backpressure``, ``recall``, ``wrap``, ``collide``, ``sparse`` and
``sustained``), the bound was never earlier than the drain in the RTL, and at
most 4 cycles later (2 at the median). The check still catches a scratch RTL
that returns released writes, in ``recall`` on every seed tried:

.. code-block:: text

   BENCH FAIL cycle 241: llc0 return of seq 7, released before its recall at cycle 230

CORRECT in ring_reset
---------------------

.. code-block:: text

   BENCH FAIL cycle 1999: llc3 write-back seq 1680 data differs from the stored line in bits 0000000004000...

In seed 1, slice 3's node took ``CTRL`` = 0x00 at 2,338.2 ns and the core
applied it at 2,352.6 ns, inside the 12 ring cycles that the interface allows
(the bench's crossing ran to 2,468.2 ns). The write-back at about 2,351 ns was
still corrected. For a time inside a crossing the bench's register model gives
both the old and the new value, but the data check used only the new one and
took it as certain whenever the write-back and the cycle ten before it lay in
the same crossing. Seed 8 is the same case on slice 2, with ``CORRECT`` going
back to 1. Either value is now accepted when either time lies inside a
crossing. A scratch RTL that applies ``CORRECT`` 25 ring cycles late still
fails ``ring_reset``.

Rate in sustained
-----------------

.. code-block:: text

   FIGURE writes_per_kcycle 1985
   run sustained: a port was not ready in 16 of 2000 cycles, 0 of them with the window nearly full

In seed 9 the allocator stamped nothing in 14 cycles. In each of them the
oldest write's slice had no credit in bank 0, and in 13 of them bank 1 of the
same slice had room. The longest stall (cycles 2456 to 2466) followed 13
writes to slice 2 in 11 cycles. Slice 2 drained one write every other cycle
throughout, with no held index and a free slot, so the queue was simply full
on the bus 0 side. The older write of every pair and every single write took
bus 0, so bank 0 filled first. The reference model sends the oldest write
alone on bus 1 in that case (``bus1_alone``, and the models' decisions), and
the planned depth of 5 rests on it. The allocator now does the same.
``first_alone`` comes from registers only, so it also steers the bus 1 seq and
data and joins the bus 1 clock gate enable.

Results
-------

====================================  ==================  ==================
check                                 before              after
====================================  ==================  ==================
12 tests, default seed and seeds 1    124 of 132 pass     132 of 132 pass
to 10
``backpressure``, seeds 1 to 10       2, 5, 9, 10 fail    pass
``ring_reset``, seeds 1 to 10         1, 6, 8 fail        pass
``sustained``, default seed           1,995               1,998
``sustained``, seeds 1 to 40          1,985 to 2,000,     1,992 to 2,000,
                                      mean 1,995.7        mean 1,997.6
====================================  ==================  ==================

Sustained run with the grant delay changed, writes per 1,000 cycles:

===============================  =====  =====  =====  =====
grant delay (cycles)             96     104    108    112
===============================  =====  =====  =====  =====
before, default seed             1,995  1,986  1,980  1,988
before, lowest of seeds 1 to 10  1,985  1,980  1,975  1,931
after, default seed              1,998  1,997  1,997  1,996
after, lowest of seeds 1 to 10   1,997  1,995  1,993  1,983
===============================  =====  =====  =====  =====

The bench fixes alone make the seven bench failures pass on the old RTL, and
the allocator alone brings ``sustained`` seed 9 to 1,998. With the allocator
and the old bench, ``backpressure`` fails on 8 of 11 seeds (the default among
them), because both banks of a busy slice now fill and more writes are granted
while queued. We checked two of them in the RTL (the default seed and seed 4),
and both pointers stood at a write that had been granted in its queue.

Not checked
-----------

The allocator change has not been through synthesis or timing. Its new terms
reach the bus 1 registers and the enable of ``u_bus1_gate``. With it and the
bench of the same commit, sign-off's design, bench, coverage and mutant
checks passed (``--only design,bench,coverage,mutants``): 1,998 writes per
1,000 cycles, and the same three mutants survive as without it. The scan
shift, the four-state reset, the power ratios and every layout check are
open for this change. The home-agent bound in the interface stays at 96
cycles.
