Top ECO on slice c20's views (t25), and again with the bus registers' setup uncertainty (t26)
=============================================================================================

Both runs start from t24's routed top (``runs/t24_top_outline_lef.rst``),
taken with ``make -o build/tain_pwo/6_route.odb``: t24 was placed and routed
on c19c's views with the outline LEF, which is byte for byte c20's, so only
the ECO and the stages after it read slice c20's final views (its second
round's database, signed off whole).

t25: ECO in two rounds, final, GDS and the top's whole sign-off
---------------------------------------------------------------

Scripts of 0692b7b, 12 threads, alone on the machine except for the
release run's first stages. Extracted before the ECO, on the flow SDC:
setup -9.2 ps at SS, hold -5.6 ps at FF. Round 1 repaired as t24's did (64
slew buffers, 77 cells sized, 73 sized for setup, 2,877 hold buffers at a
20 ps margin) and routed every signal net again, clean. Round 2 repaired on
that extraction (5 slew misses, 2 setup endpoints at -22.2 ps sized to 0,
3 hold buffers) and routed its 46 nets, with the 16 nets of neighbouring
cells, clean at the first attempt. The final stage read::

    slow  setup worst     -3.4 ps  total       -3.4 ps
    slow  hold  worst     44.8 ps  total        0.0 ps
    fast  setup worst    131.5 ps  total        0.0 ps
    fast  hold  worst     10.5 ps  total        0.0 ps

The top's whole sign-off (``signoff run signoff/tain_pwo.toml --record``,
51 minutes, drc 50 of them) ended::

    SIGNOFF FAIL tain_pwo (not signed off): 25 passed; failed: macros,
    electrical, levels; open: slack; not applicable: frozen, antenna,
    rebuilt, faults, record

macros, electrical and levels failed only because nothing failed under
their pending rows any more ("nothing fails under the pending row ...:
remove the row"); the rows are removed. slack is open on one item::

    fail setup/func/SS: -0.027926 ns (at least 0),
    u_allocator.first_select[0]_reg/QN to u_allocator.bus1_write[647]_reg/D;
    21 of 24231 endpoints miss, by 0.231 ns in all

Hold is met at every corner and mode (+11.95 ps at FF). drc (0 violations),
lvs, routing, ir (1.182% on VSS at slice 3, 1.111% on VDD at slice 7,
against 1.9%), clocks (port skew 30.7 ps at SS against 58.8 ps; clock slew
27.3 ps against 60 ps), power (315.4 mW on the sustained run at TT, each
slice counted with the 33.56 mW of its own run), goals and the function
groups passed.

Why the flow passed what sign-off failed
----------------------------------------

The same path timed in OpenROAD on the final database and SPEF read -27.93
ps with the functional SDC and +7.07 ps with the flow SDC, and the flow
SDC's report had no clock uncertainty line at the capture register. The
flow SDC gives the allocator's bus registers a hold uncertainty of 25 ps on
their clock pins (commit 098bb52, from run t18); an
uncertainty set on a pin replaces the clock's there for both checks, so
those registers were timed for setup with none instead of 35 ps. Every
stage of the top therefore repaired the broadcast paths 35 ps short. The
flow SDC now gives those pins the setup uncertainty as well (31a9085); with
it, the same database reads -27.93 ps in the flow too.

t26: the ECO again with the corrected flow SDC
----------------------------------------------

The ECO's checksum includes the flow SDC, so ``make`` runs it again on t24's
routed database. Extracted before it: setup -28.7 ps at SS on 63
endpoints (total -186.0 ps), hold -5.6 ps at FF. Round 1's setup repair
sized 73 cells and swapped pins on 27 and reached +15.2 ps, its margin for a
round that reroutes every net.

A first attempt at 10 threads ended in its fill with a Tcl error, because
``flow/eco.tcl`` was edited in the same checkout while the session was
reading it; its routed database was lost. The attempt that stands runs
the scripts of 8245577 at 12 threads, in which the ECO's later sessions
(second round, retry) are started by the make step one at a time (design
review row P15).

Extracted after round 1, on the corrected flow SDC, the whole reroute
(clean after seven passes: 18594 3833 2650 54 9 9 0) read::

    slow  setup worst      0.0 ps  total        0.0 ps
    slow  hold  worst     38.7 ps  total        0.0 ps
    fast  setup worst    137.2 ps  total        0.0 ps
    fast  hold  worst      6.6 ps  total        0.0 ps

Its second round, started by the make step's loop, found 5 slew misses, no
setup endpoint and 2 hold endpoints (2 buffers), and routed 27 nets, 3 of
them beside new cells.

The partial route ended clean, and the final stage (19:23) read::

    slow  setup worst      0.0 ps  total        0.0 ps
    slow  hold  worst     38.7 ps  total        0.0 ps
    fast  setup worst    137.2 ps  total        0.0 ps
    fast  hold  worst     10.3 ps  total        0.0 ps

GDS and the top's views were written. A partial sign-off run on them
(``signoff run signoff/tain_pwo.toml --only slack,electrical``, its own
folder) passed electrical and every slack item: setup 0.000 ns at SS in
func (no margin), hold +11.1 ps at FF, shift met. Slack failed only on its
pending row, which nothing failed under, and the row is removed. The
whole sign-off of t26 was not run before landing.

Out of memory
-------------

The release run (``make signoff`` in a clean checkout, started at 13:39)
was stopped in the slice's ECO::

    make[1]: *** [flow/flow.mk:141: build/pwo_slice/6_eco.odb] Killed

The kernel log shows two out-of-memory kills of ``openroad.bin`` at about
11 GB each, at 15:31 and 15:33, while three runs shared the machine's 47 GB
(the release run's slice ECO, t25's sign-off, and t26's first attempt). The
slice's first round had started its second round from inside its own
session, and the second round its retry, so three sessions of about 11 GB
each were resident for one stage. t24's top ECO had ended in the same place
without a message (13 GB sessions beside two other runs), most likely the
same way; that machine's kernel log was not kept. Since 8245577 a
session that leaves another to run names it in ``6_eco.next`` and ends,
and the make step's loop starts it. That loop was run by hand on the
release build's round-1 slice database at 4 threads: the second round
stopped on DRT-1231 at ``u_writeback.llc_wr_data[80]_reg/SE`` as c20's
had, named its retry, and the retry routed clean and wrote ``6_eco.odb``
(60,671 fillers, as c20).

Not run
-------

The release run did not get past the slice's ECO in this session. t26's whole sign-off and the own checks on t26.
