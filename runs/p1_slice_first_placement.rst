Slice, first placement
======================

The first placed slice (commit 971145c) missed the 1,176 ps clock by 178 ps at
the slow corner. The worst paths all started at spine-side inputs, which the
partition budget lets arrive 650 ps into the cycle:

.. code-block:: text

   bus0_valid  -> u_request.credits_q[3]_reg/D     -178.2 ps  22 cells
   bus1_seq[*] -> u_request.credits_q[3]_reg/D     -175.5 ps  20 cells
   rst_n       -> u_writeback.start_q_reg/D        -167.9 ps  10 cells

The request port took writes straight from the bus when nothing older waited,
and the new index lookup (a request waits while its window index is still
held) put a 256-to-1 multiplexer on that path. We removed the bypass, so a
request now leaves from its queue entry one cycle after the write lands, and
registered ``rst_n`` once at the slice edge.

=================  ==========  ==========
figure             before      after (p4)
=================  ==========  ==========
setup WNS, SS      -178.2 ps   -2.1 ps
setup TNS, SS      -247.5 ns   -7.7 ps
placed cells       40,167      42,846
=================  ==========  ==========

The extra cycle of request latency is inside the round trip; the sustained
run was measured again afterwards (see the throughput record). Hold was not
repaired at this stage and clocks were ideal.
