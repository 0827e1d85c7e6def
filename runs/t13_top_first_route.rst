Top, first detailed route pass
==============================

Run t13 took the top from its floorplan on the slice view of run c8's clock
tree. The tree needed 18 delay buffers against a 608 ps aim, hold repair
12,312 buffers, and global route ended with no overflow at 19% usage. The
detailed router's first pass left 19,753 violations, and the run was stopped
there to give the machine to the slice.

Timing at global route, after repair on placement parasitics and a second
route, shows what the placement estimate missed on the top's long wires::

  slow  setup worst   -277.5 ps  total   -73779.5 ps
  fast  hold  worst   -243.8 ps  total    -4218.5 ps

The setup misses run from the allocator's bus registers to the east slices
(some 550 um of spine), and the hold misses from the top's ring node into
slice 0's ring input. Both need repair on global-route or extracted
parasitics, which the ECO stage now does on the routed database.
