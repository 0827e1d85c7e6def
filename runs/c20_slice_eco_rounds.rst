Slice with capped tree leaves and a two-round ECO
=================================================

Run c20 took the slice from its tree stage to GDS at 8 threads, on the
placement of c19 (the placement stage's script changed only for the top, so
``4_place.odb`` stood; ``make -o build/pwo_slice/4_place.odb``). Its changes
since c19c:

- the tree's far sinks join a nearer leaf only while that leaf drives fewer
  than 32 pins, the Liberty fanout limit (0ad0b9e);
- the ECO repairs slew with a 20% margin before a whole reroute, and a
  second round repairs on the reroute's extraction and routes only the nets
  it touched (812c1fd);
- the abstract's obstructions cover the whole outline (fae82ad).

Tree
----

The far-sink step moved 113 sinks to a nearer leaf, passed over 48 nearer
leaves that already drove 32 pins and gave 31 sinks a leaf of their own;
the stage reports ``0 register leaves over 32 pins`` (c19: 15 leaves at 33
to 37). The tree stage's estimate of the sinks is 238.2 to 290.6 ps after
the slice's clock pin, as in c19.

Global and detailed route
-------------------------

Global route after repair: setup +13.5 ps at SS, hold -5.6 ps at FF, no
overflow. Detailed route was clean after nine passes::

    33571  8308  6769  374  26  12  11  11  0

ECO, round 1
------------

Extracted before the ECO: setup -18.2 ps at SS, hold -9.4 ps at FF (total
-254.4 ps). The first round repaired slew on 62 nets (69 buffers, 94 cells
sized), setup by sizing, and hold with 1,442 buffers at a 20 ps margin, and
routed every signal net again in twelve passes::

    34614  7726  6566  380  64  14  11  11  4  4  4  0

Extracted after it, the round read setup +1.2 ps at SS and hold -10.4 ps at
SS and -11.0 ps at FF (41 endpoints). The whole reroute had moved hold by
about 30 ps from the 20 ps margin that its repair had reached, more than
c19c's 25 ps.

ECO, round 2
------------

The second round found 3 slew misses and 41 hold endpoints, and added 41
hold buffers and 3 resized cells, 97 nets in all. Its partial route along a
fresh global route of every net stopped on a pin without access point::

    [ERROR DRT-1231] Pin u_writeback.llc_wr_data\[80\]_reg/SE does not have access point

The retry then held 179 violations through every pass, as c19's (183) and
t23c's (293) had. The violation reports, now kept for each attempt, showed
what these runs had in common: the stopped route had reached exactly that
count when it stopped (``Completing 30% with 179 violations`` just before
the error), and the retry in the same session began from it and never
cleared it. A later try that removed the wires of every touched net before
the retry found none to remove (``0 partial wires of touched nets``) and
began again from the stopped route's count (152), so the stopped routing
lives in the router's memory, not in the database. Runs of this round,
outside make on round 1's database at 4 threads (``ECO_ROUND=2
ECO_PARTIAL_ONLY=1``):

==============================  ==============================================
script                          partial route
==============================  ==============================================
fresh global route of all nets  DRT-1231, retry held 179 (stopped by hand)
incremental global route        starts at 0; DRT-1231 at 30%; retry in the
                                same session held 152 (stopped by hand)
and neighbours routed again     151 neighbour nets, 248 in all; DRT-1231 on
                                the same pin at 30%
and the retry in a session of   clean after six passes (1785 167 91 11 10 0,
its own (0692b7b)               24 minutes)
==============================  ==============================================

The last script is committed (0692b7b), and its result became c20's ECO
database by hand (``make -o build/pwo_slice/6_eco.odb``), since ``make``
would have run round 1 again first. Round 1 does not depend on the change,
but the committed stage runs round 2 at 8 threads, not 4, so a clean build
can differ from this database in detail.

Final and sign-off
------------------

The final stage (flow SDC, extracted, both corners) reads setup +1.1 ps at
SS and hold +10.0 ps at FF; standard cells 7,616.7 um2. The whole sign-off
(``signoff run signoff/pwo_slice.toml --record``) first failed slack and
electrical only on their pending rows, under which nothing failed any
more, and was stopped; with those rows removed it read, in 680 s::

    SIGNOFF PASS pwo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +1.2 ps at SS (``bus0_valid`` into a queue entry's gate enable),
hold +9.9 ps at FF, drop 0.279% on VSS and 0.353% on VDD (at most 0.5%),
power 33.56 mW on the sustained run, die area 21,275 um2, no fanout or slew
miss. The setup margin is thin, and flat timing, which reads hold inside a
block a few ps worse than alone, was not run on c20.
