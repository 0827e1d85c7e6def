Tain-PWO timing constraints
===========================

Tain-PWO is timed at two levels, the home slice ``pwo_slice`` and the top
``tain_pwo``, each in three modes: functional (``func``), scan shift
(``shift``) and scan capture (``capture``). Each level also has a flow file,
which is the functional file with ``scan_en`` left free. All SDC files are in ps and fF, the units of the ASAP7
Liberty.

=============================  =====================================================
file                           use
=============================  =====================================================
``pwo_slice_func.sdc``         slice, sign-off in functional mode
``pwo_slice_shift.sdc``        slice, sign-off in shift mode
``pwo_slice_capture.sdc``      slice, sign-off in capture mode
``pwo_slice_flow.sdc``         slice, synthesis and place and route
``tain_pwo_func.sdc``          top, sign-off in functional mode
``tain_pwo_shift.sdc``         top, sign-off in shift mode
``tain_pwo_capture.sdc``       top, sign-off in capture mode
``tain_pwo_flow.sdc``          top, synthesis and place and route
=============================  =====================================================

Clocks
------

==============  =======  ===========  =============================================
clock           mode     period (ps)  source
==============  =======  ===========  =============================================
``clk``         func     1176         port ``clk``, 850 MHz core clock
``ring_clk``    func     10000        port ``ring_clk``, asynchronous to ``clk``
``clk``         shift    10000        ports ``clk`` and ``ring_clk`` together
``clk``         capture  10000        ports ``clk`` and ``ring_clk`` together
==============  =======  ===========  =============================================

Every clock has 35 ps of setup and 8 ps of hold uncertainty. In shift mode a
single clock is declared on both clock ports, because every chain runs through
core and ring registers alike. The lockup latches at each change of clock tree
take care of hold between the two trees. Capture mode is shift mode with
``scan_en`` free: it switches between the last shift edge and the capture
edge, and back after it, so it is timed there as a data input into every SE
pin and clock gate test pin, and the functional paths are timed on the test
clock as well.

Cell and net delays are derated by 5 % early and late. The three SRAMs
(``fakeram7_64x256``, ``fakeregfile_64x64`` and ``fakeram_256x128``) have only a
typical view, so their cell delays are derated by 10 % instead. Every slack
that rests on these views is an estimate. The top holds no SRAM of its own, so
its files have no memory derate.

Once the clock tree is built, the flow must set ``::clock_tree_built`` to 1 and
read its flow file again before timing repair. The clocks then become
propagated and every port delay gets a reference pin (see below).

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at the
port registers of the level, as ``at_mean_arrival`` in the sign-off's
``sdc.tcl`` gives it. Before the clock tree this is the ideal clock edge. Each
input is driven by ``BUFx4_ASAP7_75t_R`` and each output carries 5 fF. Minimum
delays are 0, so that a port keeps a hold check against the clock edge
itself, except at the slice's spine inputs (``bus0_*``, ``bus1_*``,
``rel_ptr``, ``rst_n``). Each of those comes from a register of the top, so
its earliest change is that register's clock to output at the fast corner,
42 ps for ``SDFHx1`` in the flow's reports, taken as 40 ps. With 0 there the
slice spent 4,684 hold buffers (run c8) on a margin that the top's spine
provides anyway; the top's hold check at the slice pins and the flat timing
across both levels hold the top to the 40 ps. The sign-off configuration of each level must give every budget
below, in every mode, as a ``[[timing.port]]`` entry with the same driver and
load, or its SDC check fails on the unlisted ports.

Top level, functional mode. The root-port, LLC and ring budgets are the
specification's, and the scan ports are explained with the slice's below.

======================================  =====  ============  ==========
ports                                   dir    clock         max (ps)
======================================  =====  ============  ==========
``rp0_*``, ``rp1_*`` (all inputs)       in     ``clk``       590
``rp0_ready``, ``rp1_ready``            out    ``clk``       530
``llc0_*`` to ``llc7_*``                in     ``clk``       420
``llc0_*`` to ``llc7_*``                out    ``clk``       420
``ring_in``                             in     ``ring_clk``  4000
``ring_out``                            out    ``ring_clk``  4000
``scan_in``                             in     ``clk``       588
``scan_out``                            out    ``clk``       588
``rst_n``, ``ring_rst_n``               in     none          asynchronous
======================================  =====  ============  ==========

Home slice, functional mode. These budgets are derived below.

=================================================  =====  ============  ==========
ports                                              dir    clock         max (ps)
=================================================  =====  ============  ==========
``bus0_*``, ``bus1_*``, ``rel_ptr``, ``rst_n``     in     ``clk``       650
``ack_vec``, ``queue_credit``                      out    ``clk``       530
``llc_*``                                          in     ``clk``       450
``llc_*``                                          out    ``clk``       450
``ring_rst_n``                                     in     ``ring_clk``  650
``ring_in``                                        in     ``ring_clk``  4000
``ring_out``                                       out    ``ring_clk``  4000
``scan_in``                                        in     ``clk``       588
``scan_out``                                       out    ``clk``       588
=================================================  =====  ============  ==========

In shift mode every port at both levels has 4000 ps in and out against the
shift clock, except the slice's ``scan_in``, which has 6000 ps. The slice's spine
inputs keep their 40 ps minimum there, since the top's registers drive them in
shift mode as well. ``scan_en`` is
held by case analysis in the functional and shift modes, so it has no delay
there. In capture mode it has the 4000 ps of the other test ports, and in the
flow files 588 ps. The top's capture mode ends at the slice's ``scan_en`` pin,
whose view has no check, and the slice's own capture mode times the rest from
that 4000 ps budget. The top's flow file also gives ``rst_n`` and
``ring_rst_n`` a zero delay, because OpenROAD's ``check_setup`` counts an input
with no delay as unconstrained. Their bound and hold exception stay in force.

Spine budget
~~~~~~~~~~~~

The slice's spine-side inputs come from the top's broadcast register at the
west end of the spine, and for slices 2, 3, 6 and 7 from the second broadcast
stage at its centre. The budget was set when one register drove about 700 um
of M4 and M6 to all eight slices in one cycle, and each leg is now about half
as long. We split the cycle by estimating the top's share at the slow corner:

* clock to output of a ``DFFHQNx2``, about 100 ps;
* 700 um of wire with ``BUFx12f`` repeaters every 150 um. With the platform's
  RC for M4 and M6 (about 16 ohm and 0.18 fF per um) each stage is about 46 ps
  of buffer and 38 ps of wire, so 390 ps in all;
* the branch from the spine down to the slice pin, about 30 ps;
* the 5 % late derate on the above, about 26 ps;
* 50 ps for the broadcast register being clocked later than the slice's
  registers, half the 100 ps skew allowed across the die.

That is about 600 ps, and we round it up to 650 ps (55 % of the cycle). The
slice keeps 1176 - 650 - 35 = 491 ps from its pin to the first register. This
covers the pin buffer, the short way to the queue along the spine-side edge
and the enable of a queue entry's clock gate. ``rel_ptr`` comes from the
sequencer at the middle of the spine and ``rst_n`` from a reset register of
the top. Both travel less far, and take the same budget.

The outputs run the other way. ``queue_credit`` goes back to the allocator at
the west end, or from the east slices to a register at the centre (up to
about 350 um either way), and ``ack_vec`` to the sequencer (up to 350 um).
The top's share is then 30 ps of branch, 390 ps of wire, about 21 ps of
derate, about 30 ps of setup and the same 50 ps of skew, so 521 ps. We take
530 ps (45 %), which leaves the slice 611 ps for its clock-to-output and its
output buffer. Both are register outputs.

Other slice budgets
~~~~~~~~~~~~~~~~~~~

The LLC banks abut the slice's outer edge through a buffer of the top in the
5 um edge band. The slice gets the top's 420 ps plus 30 ps for that buffer and
its wire, so 450 ps in and out. Ring bytes travel from node to node once per
ring cycle, so the slice takes the top's 4000 ps on both sides.

The slice's flow file also holds ``ring_out`` to a minimum of 0 ps against
``clk``, beside its ``ring_clk`` budget. In shift mode the ring node's output
registers are clocked by the ring tree, about 100 ps ahead of the core
registers, while the port's hold budget counts from the core registers' mean
arrival. Against ``ring_clk`` alone the flow saw that lead as slack, so neither
its hold repair nor the ECO fixed it, and run c13c missed shift-mode output hold
at ``ring_out[7]`` by 6.0 ps at FF. The extra delay has no maximum, so the port
gets no setup check against ``clk``.

``ring_rst_n`` is a registered copy that the top spreads along the spine like
``rst_n``, so it takes the spine budget of 650 ps, against ``ring_clk``. The
smaller budget matters because the ring node also passes ``ring_rst_n`` into
the core through a ``pwo_sync``, and the 1176 ps crossing bound (see
`Exceptions`_) counts from the top's register. With the ring budget of 4000 ps
that path would miss its bound by about 2.9 ns.

Scan ports carry nothing in functional mode. They get half a core cycle
(588 ps) so that the paths through them stay timed. In shift mode the top's
lockup latch in front of each slice opens at the falling edge of the shift
clock, 5000 ps into the cycle. With about 1 ns for the latch and its wire the
chain reaches the slice's ``scan_in`` by 6000 ps.

Design rules
------------

============================  ========  ==========================================
rule                          value     note
============================  ========  ==========================================
data transition               320 ps    the kit's Liberty limit
clock path transition         60 ps     the typical corner's limit, at every corner
fanout                        32
============================  ========  ==========================================

Sign-off holds the clock pin slew to 60 ps at the typical corner. The flow
works at the slow and fast corners, so the SDC asks for the same 60 ps there.
A cell's share of the slew is larger at the slow corner (a ``BUFx8`` stage
gives 37 ps against 25 ps with 18 fF), but the wire's share is the same at
every corner, since the kit has one extraction for all of them. At a clock
pin on a long branch wire the slow corner is therefore little slower than the
typical one, so the slow corner is held to the typical corner's limit.

The OpenSTA of the flow and of the sign-off's electrical check does not hold
clock pins to the clock-path limit at all. On slice run c23's routed
database, ``report_check_types -max_slew -violators`` named no pin with that
limit set to 30 ps, while register clock pins read up to 69.2 ps at SS, and
it named thousands of pins with the data limit set to 60 ps. So no repair of
the flow sees a clock pin's slew, and only the sign-off's clocks check,
which reads each register clock pin's slew itself, does. In c23 the far pins
of three queue entries' leaves read up to 69.2 ps at SS and 66.0 ps at TT
once routed (``u_queue.g_bank[1].g_entry[1].entry_q[373]_reg/CLK``), most of
it in the leaf wire, while the tree stage's estimate (clock wires on M5) had
read 49.7 ps. So a stage after the timing ECO reads every register clock pin's
slew on the extracted routing and splits each leaf with a pin over 55 ps at
SS. A copy of the leaf buffer on the same input takes half the sinks, which
keeps their level in the tree, and a hold round of the ECO follows. The final
stage lists the five highest clock pin slews in ``6_final_checks.txt``.

Exceptions
----------

The constraints have no multicycle path. The one false path inside one clock,
into the slices' scan inputs at the top, has a proof (``make
scan-input-proof``).

=========================================  ===========  ==========================================
exception                                  files        reason
=========================================  ===========  ==========================================
``set_case_analysis 0 scan_en``            func         scan muxes and clock gate test pins are
                                                        held in their functional state
``set_case_analysis 1 scan_en``            shift        every scan flop takes SI
``unset_case_analysis scan_en``            flow         the flow sees shift paths and repairs
                                                        their hold
``set_max_delay 1176`` between ``clk``     func         configuration and status handshakes
and ``ring_clk``, both ways                             through ``pwo_sync``
``set_false_path -hold`` between ``clk``   func         the clocks have no phase relation
and ``ring_clk``, both ways
``set_max_delay 1176`` from ``rst_n``,     top func,    asynchronous reset into its
``ring_rst_n``                             top shift    ``pwo_sync``
``set_false_path -hold`` from ``rst_n``,   top func,    asynchronous reset
``ring_rst_n``                             top shift
``set_false_path -setup`` from             flow, both   the port budget reaches the ring-clock
``scan_en``                                levels       flops through the crossing bound, which
                                                        counts the tree on one side only, and
                                                        hold buffers on its tree would cost
                                                        setup at the core clock that no mode
                                                        asks for. Functional mode holds
                                                        ``scan_en`` at 0, and capture mode
                                                        times its setup against the 10 ns
                                                        test clock
``set_max_delay 10000`` from               top func     the chains open on the ring node's
``scan_in*`` to ``ring_clk``                            flops. With ``scan_en`` low no SI pin is
                                                        selected, and shift mode times these
                                                        hops at 10 ns. The core bound would add
                                                        the port budget, counted from the core
                                                        tree's mean arrival, to 1176 ps
hold between ``clk`` and ``ring_clk``      flow, both   kept: shift mode checks it on one test
checked                                    levels       clock, and the functional clocks meet
                                                        the same rising edges
``set_false_path -hold -fall_from``        flow, both   only lockup latches launch on that
``ring_clk`` to ``clk``                    levels       edge, and the functional clocks pair it
                                                        with core edges that shift mode never
                                                        pairs with it
``set_false_path -setup`` to               top func,    a slice's ``scan_in`` reaches only SI
``u_slice*/scan_in[0]`` to ``[6]``        top flow     pins whose SE follows ``scan_en``, so
                                                        with ``scan_en`` low nothing captures
                                                        it (``make scan-input-proof``, which
                                                        fails with ``scan_en`` high). The
                                                        slice's Liberty view hides those muxes.
                                                        Shift mode times the hop, and its hold
                                                        stays checked. Bit 7 opens the ring
                                                        node's chain and keeps the core-to-ring
                                                        bound
``set_false_path -hold`` from              slice flow   its budget counts from the ring tree's
``ring_rst_n`` to ``clk``                               mean arrival, 190 ps ahead of the core
                                                        tree's, where shift mode counts from
                                                        the core tree's
=========================================  ===========  ==========================================

Every ``set_max_delay`` has ``-ignore_clock_latency``, so the bound is a wire
and logic delay and does not move with the clock trees.

Crossings between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node of each level copies ``CTRL`` to the core and the core sends its
status back by a four-phase handshake (the Tain-PWO interface, section
Configuration crossing). The request and acknowledge each cross through a
``pwo_sync``, and the data crosses as a held register. The bound covers every
path between the two clocks, so each such path must be either a ``pwo_sync``
first stage (``stage1``) or a register that takes held data. The crossing check
of sign-off proves this from the netlist, given a synchroniser entry for the
request and acknowledge and a qualified entry for the data.

The bound of one core period is enough when the data register changes no later
than the request and stays unchanged until the acknowledge. The data has then
settled 1176 ps after the request leaves its register. The destination takes
the data only after its ``stage2`` has seen the request, which is at least two
of its own periods (2352 ps or more) after ``stage1`` first sampled it. For
example, a ``CTRL`` write whose request reaches the core's ``stage1`` at edge c
is taken by the core at edge c + 2 at the earliest, and the data was stable
from 1176 ps after the request left the ring register.

Asynchronous resets
~~~~~~~~~~~~~~~~~~~

At the top, ``rst_n`` and ``ring_rst_n`` reach only the first stage of their
``pwo_sync``. Their bound of 1176 ps keeps that wire short, and they have no
hold check because they may change at any time. In the slice both resets are
registered copies from the top, so they are ordinary inputs with the budgets
above.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets. It is run by OpenROAD on the database after global placement:

.. code-block:: sh

   MAX_ROUTING_LAYER=M6 openroad -exit -no_init -no_splash \
       -db <placed database> scripts/check_floorplan.tcl

It prints one ``PASS`` or ``FAIL`` line per item and exits with 1 on any
failure, on a missing database and on a script error. ``MAX_ROUTING_LAYER`` is
the flow's setting. The routing layer stored in the database is checked as
well, and at least one of the two must be present. Before the chains are
stitched, ``CHECK_SCAN=0`` skips the scan items with a ``SKIP`` line.

=========================  ================================================  ==============
item                       target                                            tolerance
=========================  ================================================  ==============
slice utilization          54 % of the core, cells and macros, without taps  3 points
slice aspect               core width to height 1.4                          0.05
data RAMs                  two ``fakeram7_64x256``, pins facing west, east   10 um
                           edge of the core
window RAM                 ``fakeram_256x128``, MY, pins facing east, west   10 um
                           edge of the core
keep-out                   no row within 1 um of a slice macro, or a halo
slice spine pins           ``bus*``, ``rel_ptr``, ``ack_vec``,
                           ``queue_credit``, ``clk`` on the north edge, on
                           M3 or M5
slice clock pin            middle of the north edge                          10 um
slice LLC pins             ``llc_*`` on the south edge
slice pin plan             every signal pin's layer and box as the plan in
                           ``flow/slice_pins.tcl`` places it
slice pin tracks           every signal pin on an M3 or M5 track
slice pin spacing          pins on one edge and layer at least four tracks
                           apart
routing layers             highest M6 (slice), M7 (top), no pin above it
slices                     ``u_slice0`` to ``u_slice3`` west to east in the
                           south row (R0), ``u_slice4`` to ``u_slice7`` in
                           the north row (MX)
channels                   between neighbouring slices                       0 to 12 um
edge bands                 top rows between the core edge and each row       4 to 7 um
top pins                   ``rp*`` west, ``llc0`` to ``llc3`` south,         6 um beyond
                           ``llc4`` to ``llc7`` north, beside their slice    the slice
scan                       8 chains from ``scan_in[k]`` to ``scan_out[k]``,  1 flop
                           at the top through the slices in a snake
                           (0, 1, 2, 3, 7, 6, 5, 4), balanced
=========================  ================================================  ==============

The top has no keep-out rule, because the LLC port buffers stand in the edge
bands right against the slices.

Two cases in ``tests/cases`` spoil a good slice database and expect the check
to reject it. ``floorplan_flipped_window.tcl`` turns the window RAM to R0, and
``floorplan_moved_pin.tcl`` moves ``bus1_data[100]`` 2.016 um east along its
track grid, which only the pin plan item can see. ``make floorplan-check`` runs
the check and both cases:

.. code-block:: sh

   FLOORPLAN_DB=<placed slice database> \
       openroad -exit -no_init -no_splash tests/cases/floorplan_moved_pin.tcl
