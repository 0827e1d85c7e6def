Slice, first clock tree
=======================

The first clock-tree run of the slice (commit 9fb409d placement) failed at hold
repair. Insertion ran from 193 ps (``u_writeback.raw_check_q[14]_reg``) to
504 ps (``u_ram_data.u_low/clk``), a skew of 311 ps against 100 ps. Each
queue-entry clock gate drives about 750 flops spread over the whole slice, and
the tree builder did not balance those gated branches against the free ones.
Setup repair could not recover the root gate's enable path (the gate is
clocked at 81 ps, the registers near 480 ps), and hold repair stopped with
RSZ-0060 after 8,871 buffers at -51 ps.

Nothing after the clock tree has run: no global or detailed route, GDS or
routed abstract. Next: build the gated nets as their own trees (clock_tree_synthesis
with -clk_nets) and balance them, keep each queue entry's flops together, and
only then repair hold.
