Top on the revised RTL, to global route
=======================================

Runs t21 and t21b took the top from synthesis to the end of its global-route
stage at 8 threads, on the views that slice run c16 wrote from its tree stage
(``SLICE_ABSTRACT_SOURCE=5_cts``, so the slices' clock latency is the tree
stage's, not a routed one's). The RTL carries the broadcast stage at the
spine's centre, a pointer copy for each spine leg, and reset registers for
each slice. t21 ran on the scripts of commit 9e15976; t21b ran again from
the tree stage after commit b9c292b changed the clock wires' estimate.

Synthesis and placement
-----------------------

The top's synthesis has 15,760 cells and 6,219 flops (t20's RTL: 12,783 and
4,748), of which 1,430 are the centre stage, held in a 40 um column of the
spine over the channel between slices 1 and 2 (``floorplan: 1432 broadcast
stage cells held at x 403.3 um``). Placement read -1.4 ps of setup at SS with
placement parasitics, on the root-port address inputs into
``u_port1.second_home``; nothing on the broadcast was near.

Clock tree
----------

The tree stage of t21 balanced its groups on clock wires estimated as M5,
where the new trunk's long hops (170 um from the port to the centre, 185 um
from the centre to a hub) read 210 and 262 ps. The same tree on its own
global route read 71 and 87 ps for those hops, so the groups that the tree
stage had lifted to 490 ps with delay buffers came out early:

============================  ====================  ======================
at SS                         t21 tree stage (M5)   t21 on its global route
============================  ====================  ======================
slice clock pins              369.7 to 414.9 ps     277.7 to 293.7 ps
gated top groups              625.5 to 643.7 ps     464.5 to 510.2 ps
free top registers            about 490 ps          360.6 to 405.4 ps
============================  ====================  ======================

t21's global-route stage began at -222.4 ps (the root-port address inputs
captured at 318 ps against a mean of 489 ps) and ended at -71.6 ps after
repair. The fix estimates clock wires as M7 at twice the width, the wide
rule that the trunk nets get, in the tree stage and in the global-route
stage's repair. t21b's tree stage then read:

    FAIL  slice pins: 8 pins, 259.7 to 273.3 ps, skew 13.6 ps (floor 260, ceiling 280)
    FAIL  top registers: 6162 pins, 448.8 to 544.3 ps, skew 95.5 ps (floor 450, ceiling 530)
    longest path: 14 levels to g_slice_reset[4].core_copy_reg/CLK at 544.3 ps

and the same levels on t21b's global route after repair:

    FAIL  slice pins: 8 pins, 278.0 to 293.9 ps, skew 15.9 ps (floor 260, ceiling 280)
    FAIL  top registers: 6162 pins, 481.2 to 564.6 ps, skew 83.3 ps (floor 450, ceiling 530)

The west hub's slices (0, 1, 4, 5) reach their pins 15 ps after the east
hub's, and the latest top registers are the per-slice reset copies near the
slice pins, 14 levels down. Both levels are still outside their bands.

Global route
------------

=================================  ============  ============  ==============
                                   t20 (old)     t21           t21b
=================================  ============  ============  ==============
overflow                           401 edges     0             0
setup SS before repair             -38.2 ps      -222.4 ps     -119.4 ps
setup SS after repair              n/a           -71.6 ps      -2.6 ps (3.3 ps TNS)
hold SS / FF after repair          n/a           -7.3/-13.2    +13.5/-2.0 ps
hold buffers, tree and route       n/a           n/a           2,055 and 313
=================================  ============  ============  ==============

t21b's worst paths are the root-port address inputs into the home hash
(``rp0_addr[16]`` into ``u_port0.second_home[7]``, -2.6 ps). On t21b's
database with global-route parasitics, the spine's legs read:

=============================================  ==========
path                                           worst slack
=============================================  ==========
west bus registers into slices 0, 1, 4, 5      +318.9 ps
west bus registers into the centre stage       +401.8 ps
centre stage into slices 2, 3, 6, 7            +188.4 ps
pointer copies into the slices                 +48.7 ps
=============================================  ==========

So the broadcast, which missed by 157.5 ps at t19's sign-off, now has
188.4 ps at global route, and the pointer without a pipeline stage has
48.7 ps. Neither run was routed in detail, so no figure here is extracted.

Not run: detailed route, ECO, final views and sign-off of the top; the
tree on a routed slice's views.
