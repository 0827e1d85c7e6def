Slice with the kept root-gate enable and one-row register-file vias
===================================================================

Run c13 took the slice from synthesis to GDS at 8 threads on the RTL and
scripts of commit f182e62, beside the top run t19 on the same machine. It
has three changes since c12:

- the register file's bar vias keep one row of cuts and land on M4 at
  72 nm (359bc3b), for the 434 M4.W.3 markers of t18's sign-off;
- the slice's own root-gate terms form a kept net, which the two bus valids
  meet in the last gate (f182e62, RTL, for c12's -3.0 ps at the gate's
  enable);
- every clock pin more than 25 um from its driver gets a buffer of its own
  (2b8b72f, for c12's 79.3 ps of clock slew at ``scan_lockup_7``).

Synthesis kept the net: ``bus0_valid``, ``bus1_valid`` and ``own_enable``
now meet in one OR3 ahead of the gate. The grid stage trimmed one via
definition (222 vias) to the 72 nm landing.

Tree and route
--------------

The tree gave 19 clock pins a buffer of their own. Insertion at SS came out
at 280.3 to 352.0 ps, with 71.7 ps of skew against c12's 39.5 ps. Setup after
the tree's repair was +16.5 ps and hold +6.5 ps at SS and +5.4 ps at FF.
Global route had no overflow; on its parasitics setup read -24.9 ps and hold
-18.6 ps at SS and -14.3 ps at FF. The detailed route ended clean after ten
passes (33,040, 8,071, 7,356, 615, 86, 26, 13, 13, 10, 0) in 84 minutes.

ECO
---

On the extracted route setup read -30.2 ps (``recall_tag_q`` into
``u_recall.count_q``) and hold -14.1 ps at SS and -13.7 ps at FF. The stage
changed 448 cells and padded each by a site, and its reroute of 919 nets
stopped twice on a pin without access point, both scan-enable pins:

::

    [ERROR DRT-1231] Pin u_queue.g_bank\[0\].g_entry\[0\].entry_q\[650\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_writeback.raw_data_q\[45\]_reg/SE does not have access point

The stage removes the wires of every net on such a cell and routes again.
After the second retry the router came down from 3,616 to 814 violations in
five passes and then stayed at 814 for about sixty more (377 shorts, 313
end-of-line keep-outs, 51 metal spacings, 35 cut spacings, 33 end-of-line
spacings, 5 cut shorts), spread over the whole slice. A database with 814
router violations cannot be signed off, so the ECO's result was set aside
and the final stage ran on the clean route (``6_eco.odb`` linked to
``6_route.odb``).

=====================================  ==================  ==================
                                       c12 (with ECO)      c13 (without ECO)
=====================================  ==================  ==================
setup, SS, final report                -4.3 ps             -30.2 ps
hold, SS / FF, final report            +9.1 / +5.5 ps      -14.1 / -13.7 ps
root gate enable from bus1_valid       -3.0 ps (sign-off)  -16.9 ps
router violations                      0                   0 (ECO route: 814)
=====================================  ==================  ==================

Without an ECO the root gate's enable still misses, by 16.9 ps on the final
report. c12's figure for that path before its ECO was not kept, so the
effect of the kept net can only be judged once an ECO has routed.

Pins
----

The slice's pins are placed from its own placement, and c13's LEF has them
in other places than c12's (10,482 lines of the abstract differ). Top run
t19 had been placed and routed on c12's views, so it cannot take c13. The
top's sign-off therefore ran on c12 with the via fix applied to its final
database by ``flow/regfile_via_eco.tcl`` (run t19).

Not done
--------

c13 had no whole sign-off run. Its ECO must be made to route before it can
be judged: the next run should leave the scan-enable nets' wires in place
when a retry removes a cell's nets, or route the ECO's changes before
detailed routing.
