Top on the slice's outline LEF, with its port buffers kept
=========================================================

Run t24 took the top from floorplan to detailed route at 7 threads on the
scripts of fae82ad (the RTL of t23), in a second work tree beside slice run
c20. It was placed on slice c19c's views with the LEF written again by the
outline rule (each occupied layer's obstruction the whole outline); slice
c20's LEF, written later by the same rule, is byte for byte the same file
(``cmp``), so the pins and obstructions that t24 was placed on are those of
the slice that it is timed with. Its changes since t23: setup repair keeps
the port buffers at the top (0ad0b9e), and the ECO reroutes every net in its
first round (812c1fd).

Tree and global route
---------------------

The tree stage put the slice pins at 297.4 to 304.8 ps and the top
registers at 481.9 to 548.6 ps (t23b: 301.1 to 308.4 and 480.6 to 543.9),
with 2,765 hold buffers after the tree. Global route after repair: setup
-8.4 ps at SS, hold -6.2 ps at FF (t23: -8.1 and -13.4), no overflow.

Detailed route
--------------

Clean after seven passes (about 57 minutes)::

    22764  3509  2437  56  2  2  0

ECO on c20's views
------------------

The ECO read slice c20's round-1 views (09:01). Extracted before it, on the
flow SDC: setup -9.2 ps at SS (41 endpoints; t23d: -47.1 ps), hold -5.6 ps
at FF (total -90.8 ps). Round 1 repaired slew on 51 nets (64 buffers, 77
cells sized), setup on 41 endpoints by sizing (73 cells, 50 of them Vt
swaps) and hold on 2,290 endpoints with 2,877 buffers at a 20 ps margin,
then routed every signal net again, clean after eight passes in 39
minutes::

    23318  3981  2765  74  9  5  5  0

The session then ended without writing its database and without an error
in its log; the last line is the router's ``Post processing``, so it stopped
in the fill that follows. Its peak was 16.9 GB beside two other runs on the
same machine; the cause was not found. The final stage then stopped on the
missing ``6_eco.odb``. There is no routed top with an ECO, so the top has no
final database, views or sign-off from this session.

Not run
-------

The ECO's second round on the top, the final stage, the top's sign-off and
the flat checks on t24.
