Top, clock tree
===============

The tree builder alone (runs t4 to t8 on the placed top, with a slice view
written from the slice's clock tree) gave the top's registers 815 to 1,003 ps
at the slow corner. The port's driving cell fed a 300 um wire to its root
buffer (998 ps of slew at that buffer), and its own latency balancing put 13
delay buffers ahead of the free registers so that they came 190 ps after the
gated ones. The slice pins, balanced as macros, sat at 608 ps. Setup after
repair was -891 ps.

Run t9 builds the tree in three parts, in ``flow/top_cts.tcl``:

* a trunk from the port up the channel between slices 1 and 2 to the spine's
  centre, and an H-tree from there to a hub for each half and to each slice
  column, with a BUFx16f about every 90 um,
* the top's free registers in three clusters along the spine and the six
  clock gates, each on a root buffer fed from the nearest tap of the H-tree,
  with the tree builder's trees below them (``-clk_nets``),
* delay buffers ahead of each group's root until its mean arrival is within
  one buffer of the slices' registers, and 30 ps earlier for the root-port
  slot registers, whose input budgets start at the mean arrival.

From ``reports/5_cts_tree.txt`` (slow corner, placement parasitics)::

  group                           sinks    min    mean    max
  clk (free, three clusters)        553  572.9   613.9  696.3
  u_allocator.u_bus0_gate.u_icg     708  599.7   616.2  675.4
  u_allocator.u_bus1_gate.u_icg     710  586.1   624.6  684.6
  u_port0.u_slot0_gate.u_icg        698  585.2   590.5  595.1
  slice pins 315.9 to 327.3 ps, slice registers about 526.3 to 615.4 ps

=============================  ==========  ==========
Figure (slow corner)           t8          t9
=============================  ==========  ==========
Top registers                  782-935     573-696
Slice pins                     394-405     316-327
Skew, top registers            316         123
Setup WNS after repair         n/a         -147
Hold buffers                   n/a         8,245
=============================  ==========  ==========

The group means now agree within 35 ps, but the tree builder's trees spread
each cluster and the allocator's branches by 100 to 120 ps, so skew still
misses 100 ps. Insertion misses 590 ps: the slices' registers sit at the pin's
320 ps plus their own 285 to 345 ps. Hold repair then put 8,245 buffers on
short paths, among them the root-port inputs, whose setup fell to -147 ps
(``rp1_addr`` into the home-slice hash).

Run t11 started the top again from its floorplan on the slice view with the
reshaped clock pin. Its delay loop aimed each round at the latest group of
that round, and since a group can only be delayed, every overshoot raised the
aim for the rest: 72 delay buffers took the top's registers to 950 to 1,105 ps
and the slice pins to 735 ps. Run t12 fixes the aim once, at the latest of
the slices' registers and the top's groups (644 ps), and needed 34 buffers::

  group                           sinks    min    mean    max
  clk (free, three clusters)        556  615.1   654.9  705.7
  u_allocator.u_bus0_gate.u_icg     708  646.3   663.2  709.7
  u_port0.u_slot0_gate.u_icg        698  589.3   597.4  604.2
  slice pins 358 ps, slice registers about 568 to 646 ps (view arcs)
