Columns of the run table
========================

``runs.csv`` has one row a run. Slack figures say where they were read (at
global route, final report or sign-off), and a stage that stopped or failed
says so in its own column.

The column ``cell area um2 (utilization)`` gives the standard-cell area at the
last stage reached, without taps, endcaps, fill, decap and macros, and in
parentheses the utilization, which is standard cells and macros over the core
as at the floorplan's 54%. The flow's area report has given both since commit
e9b42f4, at every stage in ``reports/area.txt``.

Before that the column held the core area of every run (20,588.4 um2 for the
slice, 266,346 um2 for the top, 18,100.7 um2 for the first slice outline), so
those entries now read ``core`` ahead of the number. They are not cell areas,
and the cell areas of those runs were not recorded. The stage reports of the
same period counted every non-macro cell as a standard cell, fill included, so
c13c's 15,046.7 um2 and 96.2% describe a filled core, not the cells' growth
from 54%.
