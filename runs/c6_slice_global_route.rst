Slice, global route
===================

The first global route of the slice after its clock tree (run c4's database)
ended with GRT-0116 after 30 extra iterations::

  Layer  Resource  Demand  Usage   Max H / Max V / Total Overflow
  M4       428055  197343  46.10%      4 /  1 / 125
  M5       438270  139687  31.87%      1 /  3 / 133
  Total   2102791  864454  41.11%     10 /  6 / 447

The layer adjustment of 0.25, which placement's trial route had passed, held
back a quarter of every layer. At 0.15 the same database routed with no
overflow (run c5). Its repair then sat in hold repair for 35 minutes with
incremental routing on, for 2,031 endpoints. Run c6 repairs on placement
parasitics (52 setup endpoints to +0.7 ps, 518 hold endpoints with 284
buffers) and routes the whole design again.
