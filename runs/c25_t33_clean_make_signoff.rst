Clean make signoff of the current design (slice c25, top t33)
==============================================================

Runs c25 and t33 are one ``make signoff`` in a clean checkout of commit
1c81acf, with an empty build folder and an empty ``HOME``, started at 03:31
UTC with the machine otherwise idle but for a ``make ci`` at low priority.
The top's ECO stopped at its first step (07:10)::

    Error: eco.tcl, 158 invalid command name "all_fanout"
    make[1]: *** [flow/flow.mk:217: build/tain_pwo/6_eco.odb] Error 1

The step that clocks late-data port registers later (``skew_late_registers``
in ``flow/eco_procs.tcl``) had never run, since no earlier run had reached
the top's ECO with it. This OpenROAD has ``get_fanout`` and ``get_fanin``
for what the step asked of ``all_fanout`` and ``all_fanin``. Commit 6ee49ef
makes that change and nothing else. ``make signoff`` then went on at 6ee49ef
in the same build folder from the top's routed database. The slice's ECO and
clock stages count ``flow/eco_procs.tcl`` in their checksums, although they
never call that step (it runs only at the top), so the file's checksum in
those two records was renewed by hand and the slice was not built again.
The commits between 1c81acf and 6ee49ef change documents, the root clock
gate probe and its script, which no stage or sign-off run reads.

Before the second start, the step ran on its own on the top's routed
database and parasitics (3 threads, outside make): 2,848 port registers with
a mean clock arrival of 472.9 ps, 12 endpoints under 15 ps, and no register
clocked later, since every one of them already had its clock within 35 ps
of that mean.

Slice c25
---------

Every slice stage up to the final stage repeated c23 and c24 to the figure:

- global route after repair: setup +11.6 ps at SS, hold -6.1 ps at FF;
- detailed route clean after eight passes (35806 8877 7321 502 21 7 7 0);
- ECO round 1: 184 buffers on 116 nets for slew, 1,537 hold buffers, the
  whole reroute clean after eight passes (37961 9361 7870 499 74 30 30 0);
- ECO round 2: 2 slew and 16 hold buffers; its partial route stopped on
  DRT-1231 at ``u_queue.g_bank[0].g_entry[0].entry_q[554]_reg/SE``, the first
  retry on ``u_order.entries[56][3]_reg`` and
  ``u_writeback.raw_data_q[384]_reg``, and the second retry routed clean
  after eight passes (1004 122 53 41 8 8 11 0);
- clock slew stage: worst register clock pin 69.2 ps at SS, 30 pins over 55
  ps on 4 leaves, each split; route clean after seven passes, then a hold
  round with 90 hold buffers, clean after nine;
- final stage: setup +6.5 ps at SS, hold +7.5 ps at FF, register clock pins
  at most 51.5 ps at SS.

The slice's whole sign-off in the first start ended::

    SIGNOFF PASS pwo_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

and its record check passed against the figures that c24 wrote to
``runs/signoff.csv``. Its own mutant draw caught both groups, with
survivors 22 and 25 among all modules and 90 and 98 in control logic.
