Top on the revised RTL, from synthesis to its ECO
=================================================

Run t23 took the top from a clean build folder to detailed route at 8
threads, on the views that slice run c19 wrote from its tree stage
(``SLICE_ABSTRACT_SOURCE=5_cts``), while the slice was routed beside it. The
pin plan keeps the slice's LEF the same from every stage, so only the
Liberty's delays differ from the routed slice's. Placement read -1.4 ps of
setup at SS on placement parasitics (47,363 cells).

Clock tree
----------

The first tree stage (t23a, commit 943acfd) ran the committed script, which
since t22 estimates clock wires at M7's own resistance, as the trunks now
are at the layer's width with twice the spacing. The slice pins came out
later than t22's estimate at half that resistance::

    FAIL  slice pins: 8 pins, 307.7 to 313.2 ps, skew 5.5 ps (floor 260, ceiling 280)
    FAIL  top registers: 6162 pins, 478.8 to 549.1 ps, skew 70.3 ps (floor 450, ceiling 530)

Cell by cell, the single centre buffer drove both hubs, both register
branches and a register root, and took 53 ps at 51 ps of slew. The hops
from the port to the centre (170 um) and from the centre to a hub (185 um)
took 26 and 40 ps of wire, and the column buffer to the slice pins 45 ps,
with 23.3 fF of pin capacitance on each slice's clock. The slices' own trees
end 238 to 291 ps after their pin (c16, c19), so with top groups aimed at
490 ps the flat skew from the earliest top register to the latest slice
register would be about 120 ps.

t23b (commit d473d63) gives each half a centre of its own and aims the top
groups at 520 ps:

==========================  ======================  ======================
tree stage, SS              t23a                    t23b
==========================  ======================  ======================
slice pins                  307.7 to 313.2 ps       301.1 to 308.4 ps
top registers               478.8 to 549.1 ps       480.6 to 543.9 ps
delay buffers               (not recorded)          24
hold buffers                (not recorded)          2,575
setup SS                    -128.7 ps               -134.2 ps
hold FF                     +1.8 ps                 +3.0 ps
==========================  ======================  ======================

The split saved 5 to 7 ps at the pins, far from the 30 ps that the band
needs. The worst setup at the tree stage is still the root-port address
inputs into the home hash, behind a 124 ps hold buffer from placement, which
the global-route stage shrinks.

Global route and detailed route
-------------------------------

Global route had no overflow (M2 at 32.7% of its resource). Before repair
it read -164.4 ps at SS and -10.5 ps at FF; after repair -8.1 ps
(``rp0_addr[26]`` into ``u_port0.first_home[5]_reg``, 5 endpoints, total
-35.8 ps) and -13.4 ps of hold at FF (slot registers into the allocator's
bus registers, total -451.1 ps). Detailed route finished in eight passes
and 57 minutes::

    21661  3522  2402  50  6  5  5  0

Extracted, before the ECO: setup -12.1 ps at SS (5 endpoints), hold -13.6 ps
at FF (total -522.2 ps).

ECO
---

The first ECO (t23b, scripts of commit a7f6c3a) repaired 45 slew
violations, sized three cells for setup and added 854 hold buffers, then
stopped with signal 11 in ``detailed_placement`` (``placeGroups``, in its
padding check). The broadcast stage's placement group was still in the
database. The ECO now dissolves groups and regions before legalization, when
every old cell is locked (commit 136b97d), and t23c ran it again.

t23c repaired the same way (45 slew violations, three cells sized for
setup, 854 hold buffers, 929 cells in all) and legalized without fault. Its
route of the 1,905 touched nets read 3,663 and 293 violations in two passes
and then stopped on a pin of an untouched flop::

    [ERROR DRT-1231] Pin u_port0.slot1_write\[409\]_reg/SI does not have access point

The retry removed the wires of that flop's nets and routed again: 3,986,
590, 514, 298 and then 293 in every later pass, each a few seconds long. The
slice's partial route had stalled the same way at 183 (run c19). The next
steps of the script, cleanups and then a whole reroute in two rounds, would
have taken about two and a half hours at the top, so we stopped the ECO.

Final without ECO
-----------------

To measure the routed top, t23d copied the routed database to the ECO's
place and ran the final stage on it, outside the flow (``6_eco.odb`` is the
unrepaired ``6_route.odb``; ``make -o build/tain_pwo/6_eco.odb top-final``).
Its figures are those of a top without ECO.

The final stage read -12.1 ps of setup at SS and -13.6 ps of hold at FF on
the flow SDC with the tree-stage slice views. The slice views were then
written again from c19c's final database, and sign-off ran the layout and
timing groups on t23d (``signoff run signoff/tain_pwo.toml --record --only
placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``,
882 s)::

    SIGNOFF FAIL tain_pwo (not signed off): 10 passed; failed: macros, clocks, goals; open: slack, electrical

==========================  ==================================================
check                       t23d
==========================  ==================================================
slack                       setup -47.1 ps at SS on 11 of 24,231 endpoints
                            (``u_allocator.order[0]_reg`` into
                            ``bus1_write[235]_reg``); hold -8.5 ps at FF on 2
electrical                  slew 0.392 ns on 80 pins, scan inputs on long
                            hops; 14 root-port address inputs without buffer
clocks                      port skew 25.6 ps (at most 58.8); clock slew
                            28.7 ps; fails only on its stale pending row
macros                      the slice's LEF has 13 differences in its
                            obstructions from the tree-stage LEF that the
                            top was routed on
goals                       die area 266,350 um2 (at most 272,000); the bench
                            figure is not measured by a partial run
ir                          1.181% on VSS, 1.110% on VDD (at most 1.9%)
routing, grid, placement    pass
power                       314.8 mW at TT on the sustained run
==========================  ==================================================

Flat timing and the clock levels on the extracted netlists of t23d and c19c
(``make targets``)::

    FAIL  slow func setup: worst slack -47.1 ps, TNS -192.0 ps, 7 violating endpoints
    FAIL  fast func hold: worst slack -8.5 ps, TNS -46.4 ps, 10 violating endpoints
    FAIL  fast shift hold: worst slack -8.5 ps, TNS -18.6 ps, 6 violating endpoints
    PASS  insertion: 542.0 ps from the clk port to the latest of 94554 sinks (at most 590)
    PASS  skew: 79.6 ps between the earliest and the latest sink (at most 100)
    FAIL  top registers: 6162 pins, 466.2 to 542.0 ps, skew 75.8 ps (floor 450, ceiling 530)
    FAIL  slice pins: 8 pins, 290.1 to 292.9 ps, skew 2.8 ps (floor 260, ceiling 280)
    FAIL  u_slice0 sinks: 11049 pins, 172.5 to 242.1 ps, skew 69.7 ps (floor 190, ceiling 240)

The flat insertion and skew meet the specification's limits for the first
time (t19: 701.4 and 170.9 ps), because the top groups now aim at the
slices' own sinks. The slice pins on the routed top read 290 ps, between the
tree stage's estimate at M7's resistance and t22's at half of it.

Not run
-------

The function and logic groups, drc and lvs at the top, and the top's
hand-off views. The ECO's stall was not diagnosed: the router's report of
the stalled pass was deleted by the next attempt, and the fallback would not
have finished in the time left.
