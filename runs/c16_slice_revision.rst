Slice on the revised RTL, to detailed route
===========================================

Run c16 took the slice from synthesis through detailed route with ``make``
at 8 threads, on the revised RTL (the window index freed at the header read,
the started write-backs' tags, and clock gates by unit beside the root gate),
the fixed pin plan, the ring outputs' shift-mode hold budget in the flow SDC,
and the tree to the insertion budget. The RTL and scripts are those of commit
9e15976; the floorplan and grid were rewritten once more at 6 threads by a
second ``make`` started by mistake on the same folder, and the run went on
from its own placement and tree, which that ``make`` did not reach.

Synthesis and area
------------------

=======================  ==============  ==============
                         c12 (before)    c16
=======================  ==============  ==============
cells after synthesis    38,661          39,639
flops                    11,095          11,095
clock gates              15              26
=======================  ==============  ==============

Standard-cell area, without taps, fill and macros, over the core with the
4,750.8 um2 of SRAMs (``reports/area.txt``):

===================  ==========  ======
stage                cells um2   util %
===================  ==========  ======
2_floorplan          6,728.0     55.8
4_place              7,175.4     57.9
5_cts                7,447.7     59.2
6_grt                7,450.9     59.3
===================  ==========  ======

Timing by stage
---------------

Placement parasitics until the tree, global-route parasitics before the
global-route stage's repair (``reports/*_timing.txt``):

=========================  ==============  ==============  ==============
stage                      setup SS        hold SS         hold FF
=========================  ==============  ==============  ==============
4_place                    +0.4 ps         +17.4 ps        +2.9 ps
5_cts                      +17.8 ps        +5.1 ps         +3.4 ps
6_grt before repair        -34.6 ps        +14.7 ps        -0.6 ps
6_grt                      +0.2 ps         +16.2 ps        +1.0 ps
=========================  ==============  ==============  ==============

The global route has no overflow (37.5% of the resources used). The tree
stage inserted 404 hold buffers and the global-route stage 21.

Clock tree
----------

The tree stage's report (``reports/5_cts_tree.txt``) reads the sinks 238.2
to 290.6 ps after the slice's clock pin at SS with placement parasitics, 52.4
ps of skew, six levels on the longest path. The root buffers are reached 49.0
ps after the pin, and the report's level check measures from there::

    clk pin to its first cells: 49.0 ps
    FAIL  slice sinks: 11049 pins, 189.3 to 241.7 ps, skew 52.4 ps (floor 190, ceiling 240)

Measured from the pin, as the budget is written, the sinks sit about 50 ps
above the band of 190 to 240 ps, so the check has to measure from the pin
and the slice's tree has to lose those 50 ps (the pin sits 86 um from the
root buffers). The eight window-block gates' groups sit at 249.6 to 266.6 ps
and the queue's entry gates at 250.5 to 254.2 ps on average.

Detailed route
--------------

The detailed route started at 21:21 at 8 threads and was stopped in its
17th pass at 23:05. Earlier slice routes came clean in 8 to 11 passes
(c12: 31,048 violations after the first, then 8,660 and so on to 0). This
one fell from 33,552 to 2,023 and then stalled near 400 (455, 435, 420, 413,
395, 389), every one of them on M4 and M5::

    Viol/Layer          M4     M5
    Metal Spacing        8      2
    Rect Only          171    204
    Short                1      2
    eolKeepOut           1      0

The cause is the tree's wide rule. The tree stage gives its 180 trunk nets a
non-default rule of twice the width and spacing on M4 to M6, but the kit's
width tables allow only 24 nm or 120 nm and wider on M4 and M5 (32 nm or
160 nm on M6 and M7), and those layers are rectangle-only. A 48 nm wire is
therefore never legal, and each of its bends and ends stays a violation.

To confirm it, run c16x routed c16's global-route database again with the
rule taken off those 180 nets, after a fresh global route, for six passes at
6 threads, by a short script outside the flow (``setNonDefaultRule NULL`` on
each such net, ``global_route``, ``detailed_route -droute_end_iter 6``). It
came down as the earlier slices did, in about 25 minutes::

    passes     0       1      2      3     4    5    6
    c16        33,552  2,023  ...    455   435  420  413 (389 at 16)
    c16x       30,128  7,471  6,300  354   28   3    3

The three left after the sixth pass are two M3 spacing violations and one
M3 short, which later passes would be expected to clear; the run stopped
there by design. The tree's rule now widens only the spacing, at both
levels.

What failed or was not run: c16's route was stopped, so c16 has no ECO,
final views or sign-off, and c16x's database is a diagnostic, not a flow
stage.

Tree and global route with the spacing-only rule (c18)
------------------------------------------------------

Run c18 took c16's placement through the tree and global-route stages again
with ``make`` at 8 threads on commit afadaaf, whose trunk rule widens only
the spacing. The tree stage gave c16's figures exactly (sinks 238.2 to
290.6 ps from the pin, now failing the level check as measured from the pin;
180 trunk nets on the rule). At global route:

=========================  ==============  ==============
at global route            c16             c18
=========================  ==============  ==============
setup SS before repair     -34.6 ps        -36.6 ps
setup SS after repair      +0.2 ps         +6.9 ps
hold SS / FF after repair  +16.2 / +1.0    +19.0 / -8.7 ps
overflow                   0               0
=========================  ==============  ==============

FF hold after repair reads -8.7 ps (212 ps TNS), which the global-route
stage's repair on placement parasitics does not see; the ECO repairs on
extracted ones. c18 was not routed in detail in this session.
