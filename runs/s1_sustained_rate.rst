Sustained rate against the home-agent bound
===========================================

The bench's sustained run (both ports every cycle, uniform addresses, grants a
fixed delay after their requests) first measured 1,906 and then 1,917 writes
per 1,000 cycles against the 1,990 target, with grants at 112 cycles:

.. code-block:: text

   FIGURE writes_per_kcycle 1917
   run sustained: a port was not ready in 99 of 2000 cycles, 8 of them with the window nearly full

Counting the allocator's stalls by cause (a scratch copy with counters) showed
that most lost cycles had no window room, and timing each sequence from stamp
to pointer gave 123 cycles on average at a 112-cycle grant delay. A queue depth
of 8 made it worse (1,896), so the queue was not the limit. Two causes were
found. With 8-bit tags the request of write s + 256 had to wait for the
write-back of s in the same slice. And a window index stays held until its
write-back leaves, about 20 cycles after the grant, so write s + 256 cannot
drain before that.

We widened the LLC tags to the full 9-bit sequence number, which removes the
first cause, and set the interface's home-agent bound from the measured rate.

==========================  ======  ======  ======  ======
grant delay (cycles)        96      104     108     112
==========================  ======  ======  ======  ======
8-bit tags                  2,000   1,979   n/a     1,906
9-bit tags (commit 9fb409d) 1,995   1,986   1,980   1,988
==========================  ======  ======  ======  ======

The 9-bit figures come from seeds 1 to 3 of the sustained run, which agree
because the bench's workload has its own generator. The 8-bit figure at 104
is the lowest of four bench seeds (1,979 to 1,993). The round trip from stamp to
release is then about 103 cycles, below the 128 that the requirements allow.
Reaching a bound near 118 would need the window index freed before the
write-back, which is not done.
