Top tree to its bands
=====================

Run t22 rebuilds the top's tree stage from t21's placement
(``build/tain_pwo/4_place.odb``, views from slice run c16's tree stage) to
find why t21b's tree missed its bands on its own global route. Each attempt
ran ``flow/top_cts.tcl`` at 3 threads, and its ``5_cts.odb`` was then routed
globally (``-resistance_aware``, adjustment 0.15, clock wires as wide M7)
and timed on the route's parasitics before any repair. The stage on the
unchanged script was run again first, as the reference.

Causes
------

The west hub was not late because of its load. We gave the register
branches their own buffers beside the hubs (attempt a1), and the west slices
still came 12 ps after the east ones. The paths cell by cell showed the
centre buffer at x 423.3 um, not at the trunk's 403.3 um. Legalization had
pushed it 20 um east among the centre stage's cells, so the west hub's wire
was 41 um longer::

  clktree_centre     56.0  106.5 ps
  clktree_hub_west  132.5  184.1 ps
  clktree_hub_east  123.3  171.9 ps

The port's buffer and the centre are now locked where they are placed.
Locking the hubs and columns too (a2) failed the last legalization
(DPL-0033), because the ring tree's hubs and columns stand on the same sites
and one column sat on a tap cell, so those stay movable.

The per-slice reset copies stand by the slice pins, 43 um off the spine.
The tree builder left them on leaves near the spine, and the far-sink pass
put a BUFx6f below the leaf, a level deeper than their group (14 levels to
``g_slice_reset[4].core_copy_reg``). They now move to a leaf of the same
register tree within 25 um, or get a leaf of their own level with their old
leaf. In a1 the leaf was fed from the old leaf's input even where that
driver was a mid-level buffer, and ``u_core_reset_sync.stage1_reg`` came at
418.8 ps, so the new leaf now sits level with its driver's other buffers.

The cloned gates came from the tree builder. It clones any movable clock
gate whose sinks lie a long wire apart, and the broadcast gates each drive
four scan lockup latches at slice 0's chain head, 250 um west. The clones
landed on the gates' branch net outside any balanced tree, with the lockups
at 317 ps and the clones' enables at -140.5 ps. Sinks over 100 um from their
gate now leave its net before the tree is built and get a leaf beside them
afterwards, and the gates are locked while the tree builder runs.

Results
-------

At SS, tree stage on placement parasitics and the same database on its
global route (before repair):

==============================  ======================  =====================
                                t21b again (reference)  t22 (a3)
==============================  ======================  =====================
slice pins, tree stage          259.7 to 273.3 ps       263.8 to 266.6 ps
slice pins, global route        277.7 to 292.2 ps       280.9 to 284.2 ps
top registers, tree stage       448.8 to 544.3 ps       448.3 to 524.8 ps
top registers, global route     476.8 to 563.0 ps       478.6 to 562.8 ps
levels to the latest register   14                      13 (10 on the route)
cloned clock gates              2                       0
delay buffers                   26                      34
hold buffers                    2,055                   2,275
setup SS, tree stage            -125.2 ps               -122.2 ps
hold SS / FF, tree stage        +29.0 / +5.6 ps         +27.2 / +6.7 ps
setup SS, global route          -119.4 ps               -118.7 ps
hold SS, global route           -9.4 ps                 -5.8 ps
==============================  ======================  =====================

The worst setup paths at the tree stage are still the root-port address
inputs into the home hash (``rp1_addr[38]`` into
``u_port1.second_home[1]_reg``). a1 alone, with the centre still moved, read
282.2 to 296.4 ps at the slice pins and 441.7 to 557.4 ps at the top
registers on its global route.

Open
----

Neither level is in its band on the global route. The slice pins need no
delay buffers (264.4 ps before the first round), so they sit about 17 ps
over the estimate, just over the 280 ps ceiling. A lighter last stage than
the BUFx6f far buffer, or an estimate that matches the route, is needed.

The latest registers are now the broadcast's bus 0 group, 513.4 ps on the
estimate and 562.8 ps on the route. The lockups' leaf hangs on the gate's
own output 250 um away, and repair put a BUFx3 (``load_slew33443``) after
the gate for its slew, one level more for the whole group. That leaf should
be fed through a buffer of its own at the gate. The lockups themselves read
605 to 608 ps at the tree stage. They are latches outside the top registers'
band, but shift hold into slice 0 was not checked.

Not run: the global-route stage with its repair, detailed route, flat timing
and ``make clock-insertion``.
