Clock slew stage on the slice (c24) and the top's placement and crossing fixes (t32)
==================================================================================

Both runs use one build folder of the scripts of 0f25561 and later. It was
seeded with the build of c23 and t31 (``make signoff`` at 1dfaac9), so that
make redid only the stages whose inputs changed. Between 1dfaac9 and these
scripts, some files that every stage counts in its checksum changed without
changing what the slice's stages do. These are the comments of both
functional SDCs, ``flow/eco.tcl`` and ``flow/eco_procs.tcl`` (top-only
code, and an output name that defaults to the old one), ``flow/grt.tcl``
(a report name and top-only code) and ``flow/place.tcl`` (top-only code).
The checksum records of the slice's stages up to its timing ECO, and of the
top's synthesis, floorplan and grid, were renewed by hand for these files.
Synthesis of both levels ran again on the current RTL and gave the same
netlists byte for byte. So slice stages up to ``6_eco.odb`` are c23's, and a
clean ``make signoff`` would redo them with the same result only if the
flow repeats exactly at eight threads, which these runs did not check.

Slice c24: clock slew
---------------------

c23's sign-off failed its clocks check with 66.0 ps of slew at TT on 14
queue register clock pins, while the electrical check passed. The routed
database shows why. ``u_queue.g_bank[1].g_entry[1].entry_q[373]_reg/CLK``
reads 69.2 ps at SS, at the far end of a 31-pin leaf whose buffer drives
29.4 ps; the wire adds 21 ps. OpenSTA flags none of it. With the
clock-path limit set to 30 ps, ``report_check_types -max_slew -violators``
named no pin at all, and with a data limit of 60 ps it named thousands. So
no repair of the flow ever held a clock pin to 60 ps (design review P27).

The new stage ``6_clock`` reads every register clock pin's slew on the
extracted timing-ECO database and splits each leaf with a pin over 55 ps at
SS: a copy of the leaf buffer on the same input takes the half of the sinks
along the longer side, and both stand at their half's centre. It took three
tries:

=====================================  ==========================================
try                                    result
=====================================  ==========================================
incremental route started after edits  sign-off: 4 new leaf nets open (routing,
                                       parasitics)
started before edits                   routed clean; the rerouted parent nets
                                       took 124 um of M5 and M6 for 72 um with
                                       double spacing, their leaves came 22 to
                                       29 ps late, hold -9.5 ps at FF
parent without the double spacing,     routed clean (716 51 26 4 3 3 0); hold
hold round (ECO round 3)               round 90 hold buffers, routed clean
                                       (3271 556 349 55 11 6 6 3 0)
=====================================  ==========================================

Four leaves were split (``clknet_leaf_19`` of entries 0, 1 and 3 of bank 1
and ``clknet_leaf_1`` of entry 4), 30 pins having read over 55 ps.

===========================  =====================  =====================
figure                       c23                    c24
===========================  =====================  =====================
clock pin slew, flow SS      69.2 ps                51.5 ps
clock pin slew, sign-off TT  66.0 ps (14 pins over) 45.9 ps (none over)
final stage setup SS         +6.5 ps                +6.5 ps
final stage hold FF          +10.1 ps               +7.5 ps
sign-off setup SS / hold     +6.5 / +8.0 ps         +6.5 / +5.4 ps
port skew SS                 39.4 ps                40.2 ps
drop VDD / VSS               not read               0.414 / 0.279 %
sign-off                     FAIL (clocks, record)  **SIGNOFF PASS**
===========================  =====================  =====================

The sign-off in the build folder (``make signoff-slice-run``) failed only on
the pending rows that no longer failed and on record. With those rows
removed, ``signoff run signoff/pwo_slice.toml --record`` ended ``SIGNOFF PASS
pwo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` and renewed the slice's figures in ``runs/signoff.csv``.
The bench of 947b6c0 (recall on every slice) was in that run.

Top t32: placement and global route
-----------------------------------

t31's two misses at the global route had separate causes.

- All 289 overflow edges were one scan hop from
  ``u_core_reset_sync.stage1_reg`` in the south band to
  ``g_slice_reset[3].core_copy_reg/SI`` in the spine. Repair had put its
  buffers on the straight line over slice 2, the legalizer had moved them to
  the band and the spine beside it, and the router ran the wire between them
  over the slice, where the abstract leaves no capacity (P28).
- The root-port address paths into the home registers were long because of
  8,750 buffers that the timing-driven placement kept from an early pass,
  eight of them on the worst path at 18 to 42 ps each. The home registers'
  clock was not early by sign-off's own measure; the 72 ps of t31's report
  was mostly derate on a clock path shared only at the trunk (P29).

==============================  ==================  ==================
figure                          t31                 t32
==============================  ==================  ==================
tree stage setup SS (TNS)       -52.0 ps (-371.0)   -7.0 ps (-41.3)
tree stage hold FF              4.2 ps              5.1 ps
global route setup SS (TNS)     -66.8 ps (-663.3)   -2.5 ps (-4.4)
global route hold FF            -5.5 ps             -6.3 ps (-32.8)
overflow after repair           289                 0
==============================  ==================  ==================

The global route's hold miss is on the slot-to-allocator bus paths and is
left to the ECO's hold repair.
