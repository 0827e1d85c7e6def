Slice, clock gates one level below the port
===========================================

Run c1 left 311 ps of skew and a root-gate enable 361 ps short. The queue-entry
and write-back gates hung on ``core_clk``, below the root gate, so their
registers sat two gated branches deep, and the root gate had to open about
400 ps before the registers it fed.

The ten queue-entry gates and the four write-back gates now take ``clk``
itself. Each of their enables implies the root gate's enable (a queue write
needs a bus valid, and every write-back stage bit is part of
``writeback_busy``), so the gated registers see the same edges as before. The
testbench's twelve runs pass unchanged. The tree stage also moves each gate
to the centroid of its registers before ``clock_tree_synthesis -balance_levels``,
and each SRAM clock pin gets a leaf buffer of its own on the net that feeds
the nearest register leaf.

Tree before repair (slow corner, placement parasitics, clock wires at M5's
resistance), from ``reports/5_cts_tree.txt``::

  group                                      sinks     min    mean     max
  clk                                          250   333.1   337.4   345.4
  u_queue...g_entry[0].u_entry_gate.u_icg      707   312.3   323.6   333.6
  u_root_gate.u_icg                           2170   301.5   316.0   342.9
  u_writeback.u_raw_gate.u_icg                 707   284.4   307.5   315.0
  clk: insertion 284.4 to 345.4 ps, skew 61.0 ps

=========================  =========  =========
Figure (slow corner)       c1         c3
=========================  =========  =========
Insertion                  193-504    284-345
Skew                       311        61
Root-gate enable slack     -361       -191 before repair, met after
Hold endpoints             12,410     13,210
=========================  =========  =========

The run still failed in hold repair (RSZ-0060 after 8,864 buffers). Nearly
every violation was a scan hop, SDFH QN into SI, between neighbours on
different gated branches. On the tree database, 2,705 hops between flops of
one leaf net had at least +21 ps of hold slack at the fast corner, while
1,411 of the 8,372 hops across leaves were negative, down to -33 ps. The
chains were ordered by location alone, and the bit-sliced queue puts flops of
ten gates side by side. Chains are now ordered by clock gate within each band
(run c4).
