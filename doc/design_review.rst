Tain-PWO design review
======================

The plan was reviewed against the requirements before design work began
(rows R1 to R8), and the architecture changes that followed were reviewed the
same way (rows S1 to S5), as was the revision after the first full pass
(rows T1 to T5). Rows P1 to P8 are the faults that the first full pass
through layout showed, and rows P9 to P33 those that the revision's runs
to GDS showed. Rows F1 to F4 are faults of the design and its constraints
found after the revision had been laid out. Each row is a concrete case that broke the plan,
with its fix and the test that covers it. The Tain-PWO plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Bank 3 holds its write credits for about 130 cycles at full load, so
       the released write s keeps its window index and commit bit. When the
       pointer reaches s + 225 the slice reports the bit of s + 256 from the
       stale commit bit of s, and s + 256 is released without ownership (or,
       if s + 256 lives in another slice, a 9-bit compare reads s as
       unreleased and the unit deadlocks).
     - high
     - Each window index keeps its stamp's wrap bit, committed and released in
       flops. The passing pointer clears committed and sets released, and
       write-back tests released.
     - run ``backpressure``, model ``pwo_commit_loop`` with a held index
   * - R2
     - An isolated write is written back at cycle w and the slice's root gate
       closes at w + 1, so the credit pulse at w + 4 is lost. After four such
       writes the slice can never write back, and an idle slice also misses
       ring writes and the synchronous reset.
     - high
     - The LLC input registers, credit counters, grant capture, pointer
       register, ring synchronizers with their handshake and reset registers
       stay on the ungated clock.
     - run ``sparse``
   * - R3
     - With the home agent at 114 cycles and the queue wait (a tail of 8 to
       15 cycles) inside the round trip, the review's cycle models gave
       1.961 to 1.981 writes a cycle against 1.990. At a window of 128 the unit's own cycles
       do not halve.
     - high
     - Requests leave as writes arrive, the round trip is read from stamp to
       release, and the home agent bound is specified in the Tain-PWO
       interface.
     - run ``sustained`` at the bound, run ``wrap``
   * - R4
     - Slice 3 has no queue credit. In cycle 10 rp0 offers A (slice 3) and
       rp1 offers B, which is stamped first, and in cycle 11 rp1 offers C to
       the line of A, which is stamped ahead of A. The LLC keeps the data of
       A where arrival order puts C.
     - medium
     - Stamps follow arrival order across both ports, a waiting write holds
       every younger one, and rp0 is older on a tie. The planning cycle model
       lost 0.003 writes a cycle.
     - run ``collide``, checked on the final line value
   * - R5
     - Each slice has about 25 requests open when ``rst_n`` is asserted for
       16 cycles. Grants for old tags then commit new writes that reuse the
       indices, and credits returned after the reset overrun the bank.
     - high
     - ``rst_n`` resets the whole core clock domain, link partners included,
       and no grant or credit may arrive during reset. A separate link reset
       was not chosen because tags would have to survive the core reset.
     - run ``core_reset``
   * - R6
     - With the LLC edges of the slices on the block edge, the top owns only
       M7 above a slice. The 5,672 LLC ports (5,880 after S1 and S4) need a
       buffer each at the top, and there is no top row to hold it.
     - high
     - A band of top rows about 5 um deep along the north and south edges.
     - CI floorplan check, sign-off electrical checks of the top
   * - R7
     - 9,300 scan flops at 0.3645 um2 take 3,390 of the 4,000 um2 first
       planned for slice cells, which leaves 0.048 um2 for each of the other
       12,700 instances, less than the smallest gate.
     - medium
     - Cells are taken as about 4,900 um2 and the slice sized near
       158 x 113 um, to be fixed at the first synthesis.
     - first synthesis cell area, CI floorplan check (utilization)
   * - R8
     - The top's flops (about 6,000 with two-entry skids) and 7,110 port
       buffers come to 13,100 before any logic or spine repeaters, against
       14,000 instances.
     - low
     - One skid entry a port, and an expected count of about 20,000 inside
       the sign-off ceiling of 28,000.
     - first synthesis count
   * - S1
     - Units A and B of two root complexes share lines. The oldest write of A
       needs line X, granted to B, and the oldest write of B needs line Y,
       granted to A. Each grant lasts until its write-back, which waits for
       release, so neither unit moves.
     - high
     - Recall and return are added to the LLC link. A recalled write that is
       not yet released returns the line and asks again.
     - model ``pwo_messages`` with two units, run ``recall``
   * - S2
     - A grant arrives while its write still waits in the queue behind a
       write-credit stall, and its window index still holds the write 256
       earlier. The grant has no entry to mark and is lost, so the write never
       commits.
     - high
     - A per-index early bit keeps the grant until the write drains into the
       window, where it becomes committed. A grant commits the holder only
       when the holder's wrap bit matches the tag's top bit, so the grant of
       the younger write can never be applied to the older one.
     - run ``backpressure``, model ``pwo_commit_loop``
   * - S3
     - A slice is idle with its root gate closed when ``rst_n`` is asserted.
       The synchronous reset never reaches the flops behind the gate, and the
       queue valid bits keep their old values after reset.
     - high
     - Every clock gate enable ORs the registered reset.
     - run ``core_reset``, four-state reset simulation
   * - S4
     - Two open writes A and B (A older) go to one line. The agent grants B
       first and holds A until the write-back of B, which cannot come before
       A is released. The agent also cannot tell which write-back ends which
       grant.
     - high
     - The agent grants same-line requests in request order, each grant lasts
       until its own write-back, and the write-back carries ``llcK_wr_tag``.
       Tags are the full 9-bit sequence number, and a request whose tag is
       still open (the write 512 older, same slice) waits, so every tag names
       one write.
     - run ``collide``, run ``backpressure`` (tag-reuse phase), model
       ``pwo_messages``
   * - S5
     - The core is reset alone while the ring is up with rp1 disabled in the
       top's ``CTRL``. The core restarts on defaults with rp1 enabled while
       the register still reads disabled.
     - medium
     - The ring resends the configuration after a core reset, and
       ``rpN_ready`` stays low until it is applied.
     - run ``core_reset``
   * - T1
     - The window's block gates open for a drain, grant, recall and pointer
       step only. Slice 0 gets a single write (seq 0), whose index free comes
       15 to 20 cycles after its release, when block 0 has no other event.
       Index 0 stays held, seq 256 waits at its queue head for ever, and the
       pointer stops at 256.
     - high
     - Each block enable holds every term that changes its bits, the index
       free included, built from registers and ORed with the registered
       reset. A simulation assertion checks that no per-index bit changes
       while its gate is closed.
     - runs ``sparse`` and ``wrap``, the assertion in every run
   * - T2
     - New gates below the root gate put about 2,000 flops two gates deep.
       To land them at the mean the root gate must be clocked an ICG and a
       subtree earlier, and its enable from ``bus1_valid`` is already the
       slice's worst path (-3.0 to -18.5 ps on recent runs, and -361 ps with
       311 ps of skew when the gates sat below the root).
     - medium
     - Every new gate hangs on the slice's clock pin beside the root gate,
       with its enable from registers.
     - slice synthesis, every ``ICGx1`` clocked from ``clk``; slice tree stage
   * - T4
     - The sustained run measures at a 96-cycle grant bound. At 112 cycles
       (a round trip of about 119, under 128) the unit gives 1,983 writes per
       1,000 cycles, because a window index is held until its write-back has
       left.
     - high
     - The index is freed at the header read. The write-back stages' tag
       registers keep the tags of the started write-backs (at most four), so
       that a recall crossing the write-back is answered as released and a
       request cannot reopen a tag that is still open.
     - run ``sustained`` at 112 and 120 cycles, run ``recall``, model
       ``pwo_commit_loop``
   * - T5
     - The fixed pin plan covered the spine side only. The 735 LLC pins and
       the ring, scan and reset pins still moved with each placement, so the
       top's LLC band buffers and edge pins had to be placed again after each
       slice run (run c13's abstract differed from c12's in 10,482 lines).
     - low
     - Every slice pin is placed by one committed script: the spine side in
       the spine's bit order, the LLC side in the top's LLC port order
       between the window RAM and the data column, and the ring, scan, clock
       and reset pins at fixed sites. The floorplan check compares every pin
       with it.
     - CI floorplan check (2,236 of 2,236 pins on their sites, a moved pin
       rejected); runs c14 and c14b, two placements with the same LEF pins
   * - P1
     - The allocator's bus registers near the west end (x about 90 um) drive
       both buses to all eight slices in one cycle. Slices 3 and 7 take the
       buses at about 705 um, and the data path of about 1,025 ps through 12
       buffers leaves them short of their input budget.
     - high
     - A register stage at the spine's centre drives slices 2, 3, 6 and 7
       one cycle after slices 0, 1, 4 and 5, with both buses in the same
       cycle. Their queue credits return through a register there, and the
       queue depth was checked again with the reference model.
     - run t19 (-157.5 ps setup on 576 endpoints into slices 3 and 7), top
       synthesis (1,430 stage flops kept), bench ``sustained``
   * - P2
     - ``rel_ptr`` reaches slices 3 and 7 about 320 um from the sequencer,
       from the register that also drives the sequencer's own logic, and
       misses setup there.
     - medium
     - No pipeline stage, since every slice must take each pointer in the
       same cycle and the loop would lose a spare stage. The sequencer loads
       a west and an east copy of the pointer on the same edge, one for each
       spine leg, and the routing assigns layers by resistance.
     - run t19 (-66.0 ps), run t20's layer experiment on t19's global route,
       bench ``wrap`` (one pointer step releases all slices together)
   * - P3
     - Synthesis merges the eight equal ring reset registers into one, which
       drives the whole spine. Its path into slice 7's reset synchronizer
       misses the 1176 ps crossing bound.
     - medium
     - Each slice gets its own core and ring reset register, and the top's
       ring node its own, kept apart in synthesis so that each can be placed
       near its slice's pins.
     - flat timing of run t19 (-200.4 ps, slow func), top synthesis (17 reset
       copies in the netlist), bench ``ring_reset``
   * - P4
     - The flow SDC timed ``ring_out`` against ``ring_clk`` only, while the
       slice's shift mode times it against ``clk`` with a zero hold budget.
       Neither hold repair nor the ECO saw the path, and sign-off read
       shift-mode output hold at ``ring_out[7]`` 6.0 ps short at FF.
     - medium
     - The flow SDC gives ``ring_out`` the core clock's hold budget as well
       (0 ps against ``clk``, no maximum), with its reason beside it.
     - run c13c sign-off (-6.0 ps); run c14's tree (+13.8 ps against
       ``clk`` with the flow SDC, +13.0 ps with the shift SDC)
   * - P5
     - The top was never repaired on its routed database: slew up to
       0.427 ns on 54 pins, hold -9.7 ps at FF and port skew 60.6 ps against
       58.8 ps at run t19.
     - medium
     - The ECO stage, which routes the touched nets or, failing that, every
       net again, runs at both levels as a scripted stage of ``make``.
     - the next top run to GDS
   * - P6
     - The run table's area column held the core area (20,588 um2) for every
       slice run, and c13c's record gave 96.2% utilization of a filled core,
       so the growth from the 54% start could not be seen.
     - low
     - The flow reports the standard-cell area without fill, taps and
       macros, and the utilization on the floorplan's basis, at every stage.
     - run c14 (55.5% at floorplan, 57.7% placed, 59.5% after the tree)
   * - P7
     - Runs c13c and t20 were lost with the session they ran in, before
       their databases and reports were kept, so their figures stand only in
       their records.
     - low
     - Long runs start early in a session, keep their databases in the
       build folder, and their records land before the session's sixth hour.
     - run records of each session's runs
   * - P8
     - The revised trees give their trunk nets a rule of twice the width, so
       that the long hops lose resistance. The kit's width tables allow 24 nm
       or 120 nm and wider on M4 and M5 (32 nm or 160 nm on M6 and M7), so a
       48 nm wire is never legal, and the slice's route stalled near 400
       Rect Only and spacing violations on M4 and M5.
     - medium
     - Trunk nets get twice the spacing at the layers' own width, and the
       top's clock estimate takes M7's own resistance.
     - run c16 (stalled route), run c16x (the same route without the rule)
   * - P9
     - The slice tree's step that moves far sinks onto a nearer leaf filled
       leaves of 30-sink clusters past the Liberty fanout limit: 15 leaves
       drove 33 to 37 pins at run c19c's sign-off.
     - low
     - A nearer leaf takes a far sink only while it drives fewer than 32
       pins; otherwise the sink gets a leaf of its own. The stage reports
       every leaf over the limit.
     - run c20's tree (0 leaves over 32 pins, 48 full leaves passed over)
   * - P10
     - The slice's LEF obstructions ended at its outermost routed shape, so
       every slice run changed them (c19c's reached 0.2 to 0.7 um further
       than its tree stage's), and a top placed on one run's LEF failed the
       macros check against the next (run t23d).
     - medium
     - Each occupied layer's obstruction covers the whole outline. The slice
       has no pins on its west and east edges, so the top loses only those
       margins, and the LEF follows the pin plan alone.
     - run t24, placed on c19c's views, whose LEF is byte for byte c20's
   * - P11
     - Setup repair at the top removed the input buffers of 14 root-port
       address ports to shorten the home hash's path (run t23d sign-off,
       electrical: inputs reaching logic with no buffer).
     - low
     - At the top, setup repair skips buffer removal in the placement,
       tree, global-route and ECO stages.
     - run t24 sign-off, electrical
   * - P12
     - The ECO's whole reroute moves timing after its repair (c19c: hold
       from +20 to -4.5 ps; c20: to -11.0 ps on 41 endpoints), and its
       partial routes stalled at a fixed count (c19: 183, t23c: 293, c20's
       second round: 179). The kept reports show why: a route stopped by
       DRT-1231 leaves its partial routing in the router's memory, and the
       retry in the same session starts from exactly that count and never
       clears it, whatever wires are removed from the database.
     - high
     - A second round repairs on the reroute's extraction and routes only
       what it touched, along the kept nets' own guides (incremental global
       route), with the nets of the cells beside each new cell routed again
       so that no pin loses its access; should that route not end clean,
       the first round's database stands.
     - run c20's second round (``runs/c20_slice_eco_rounds.rst``)
   * - P13
     - The top's sign-off looked for the slice's own run under the
       command's default folder, while ``make signoff-runs`` writes it to
       ``build/signoff_runs``, so levels read "no run of its own has judged
       this GDS".
     - low
     - The slice's macro entry names the report of its own whole run.
     - ``signoff run signoff/tain_pwo.toml --only levels`` (reads the slice
       run's verdict)
   * - P14
     - The top's flow SDC gave the allocator's bus registers a hold
       uncertainty of their own on their clock pins. An uncertainty on a pin
       replaces the clock's there for both checks, so the flow timed these
       registers with no setup uncertainty: its final report read setup
       -3.4 ps at SS, and sign-off, on the functional file, -27.9 ps on 21
       bus registers (run t25, ``u_allocator.first_select[0]_reg`` into
       ``bus1_write[647]_reg``).
     - high
     - The flow SDC gives those pins the setup uncertainty of the
       functional file (35 ps) as well.
     - run t26 (the ECO again on t25's routed database): the ECO's repair
       saw 63 endpoints at -28.7 ps and sized them to +15.2 ps
   * - P15
     - The ECO started its second round, and a stopped route's retry, from
       inside the running session, so each earlier session kept its memory
       (about 11 GB each at the slice, 13 GB at the top). Beside two other
       runs the kernel's out-of-memory killer stopped the release run's
       slice ECO (``make[1]: *** [...6_eco.odb] Killed``); t24's top ECO had
       ended without a message in the same place, most likely so; that
       machine's kernel log was not kept.
     - medium
     - A session that leaves another to run names it in ``6_eco.next`` and
       ends; the make step starts the next session, so one database is held
       at a time.
     - the slice's second round and its retry run by the make step's loop
       on the release build's round-1 database (see the record of t25 and
       t26)
   * - P16
     - The ECO's second round at the top repaired setup with no margin,
       though its own route of the touched nets moves the repaired paths:
       in the clean run t27 it sized 26 root-port address endpoints from
       -10.7 to +1.0 ps, and after the partial route and its retry the
       final stage read -10.3 ps and sign-off -6.1 ps on 6 endpoints
       (``rp0_addr[35]`` into ``u_port0.second_home[0]_reg``); t25's second
       round went from 0.0 to -3.4 ps the same way.
     - high
     - The top's partial round repairs setup with the 15 ps margin of the
       whole-reroute round; the slice's partial round, which has had no
       setup endpoint, keeps none.
     - not enough alone: in run t28 (the second round again on t27's
       first-round database) the repair reached +6.3 ps, and once that
       round was routed (t28b, by the retry chain of P20) sign-off read
       -8.9 ps on 5 endpoints; see P19 and P21
   * - P17
     - The top's tree stage left ``u_core_reset_sync.stage2_reg`` on a
       branch net (``clknet_1_1_0_clktree_registers_1_net``) that also
       drives ten leaf buffers, a dummy load and a 146 um wire to a far
       leaf at the die's south edge; sign-off read clock slew 60.14 ps at
       TT on its clock pin against 60 ps (run t27).
     - medium
     - A register on a branch net, one that also drives buffers, goes to
       the nearest leaf of its own tree or gets a leaf beside it, level
       with the net's other loads, however near it stands
       (``flow/top_cts.tcl``); run t29's tree stage moved two such
       registers.
     - open: the register was not among those moved; at t29's tree-stage
       database it sits on the same branch net, for a reason not found
       yet, and t30's sign-off read 63.98 ps at TT (signoff/pending,
       tain_pwo:clocks)
   * - P18
     - In shift mode one test clock drives both clock ports of each slice,
       through two trees at the top that share no path below the ports,
       so the derates of both count in full; the slice's own check starts
       both clocks at its pins together. The top's tree stage let the ring
       clock reach the slice pins up to 12 ps ahead of the core clock on
       its estimates; routed, it came 13 ps ahead at SS and 9 ps at FF on
       slices 1 and 5, and flat fast shift hold missed by 1.0 ps on their
       ring node's ``cfg`` registers (t27).
     - medium
     - The ring clock stops at least 20 ps after the core clock at the
       slice pins on the tree stage's estimates (t29: two delay buffers at
       the ring port, 298.4 to 348.2 ps against 304.8 ps).
     - t30 on c21 (by hand): flat fast shift hold +8.7 ps and slow shift
       hold +28.2 ps (t27: -1.0 ps)
   * - P19
     - Hold repair buffered root-port address nets between the port and
       the port buffer, whose other load is the home hash, so the hash
       waited behind the hold chain: ``hold34951`` (28 ps at SS) on
       ``rp0_addr[35]`` in t27 and ``hold35115`` (20 ps) on
       ``rp0_addr[32]`` in t28b, on the paths that missed setup. The
       chain's move ahead of the port buffer waited for a failing setup
       slack, which these paths had only after the routes.
     - medium
     - At the top, the port buffer moves ahead of such a chain while one
       of its loads has under 50 ps of setup slack and the others' hold
       allows it, at the tree stage, the global route and the ECO (t29's
       tree stage moved 83 chains).
     - t30: sign-off's worst root-port paths run from the port straight
       into its port buffer; a chain moved behind the buffer can then drive
       far loads, which the next round's design repair has to mend (t30's
       first round: ``hold42720`` on ``rp1_valid``, 486 ps of slew, -238.8
       ps until round 2 repaired it); open: design repair after the move
       in the same round
   * - P20
     - An ECO retry in its own session can stop on DRT-1231 in turn, at
       another untouched cell: t28's retry stopped in its third pass at
       ``u_broadcast.bus1_write[482]_reg/D``, and the ECO left round 1's
       database standing, with no word in the stage's record.
     - high
     - The retry removes the wires of the named cell's nets, writes its
       database and starts the next retry in a session of its own, up to
       four; a dropped round prints FALLBACK and is written to
       ``reports/6_eco_fallback.txt``, which the make step shows.
     - t28's round again on t27's first-round database (t28b): the first
       retry stopped on DRT-1231 at the same pin in its third pass (802 46),
       the second routed clean after four passes (815 49 26 0)
   * - P21
     - The root-port address reaches the ports' home registers through the
       home hash from the die's west edge, about 95 um of wire, against a
       budget that starts at the mean clock arrival, while these
       registers' early arrival at SS stood 48 ps before it. Sizing left
       the paths at its margin and every route took it back (t27 -6.1 ps,
       t28b -8.9 ps at sign-off). Their outputs have 108 ps or more to
       spare (t30: 108.9 ps or more).
     - high
     - The top's whole-reroute ECO round gives registers whose D pin is
       under the 15 ps margin, and whose outputs keep 100 ps, a BUFx4 on
       their leaf (about 25 ps at SS): on t27's first-round database 23
       registers went from -10.7 to +9.8 ps before sizing; in t30, 27
       registers on five leaves.
     - t30 on c21 (by hand): sign-off setup +5.6 ps at SS and flat slow
       func setup +7.1 ps; open: the moved registers reach 563.5 ps at SS,
       so flat skew is 102.6 ps against 100 ps (signoff/pending,
       insertion_skew), and sign-off's port skew reads 64.9 ps against
       58.8 ps (``u_port1.second_home[0]_reg`` at 526.6 ps, the port
       registers' mean 461.7 ps); this skew is to be replaced: a delay
       inside the port-skew bound, or a shorter wire from the hash
   * - P22
     - A register on a branch net counted as a leaf in the tree stage's
       register move, so its nearest leaf could be its own branch net:
       ``u_core_reset_sync.stage2_reg`` stayed on one in t29 and read 63.98
       ps of clock slew at TT at sign-off (t30).
     - medium
     - Only leaves that drive no buffer take moved registers.
     - t31 tree stage: ``u_core_reset_sync.stage2_reg`` on a leaf with
       eight registers and no buffer; open: sign-off of a top built with it
   * - P23
     - The later clock of P21 was not bounded, and took
       ``u_port1.second_home[0]_reg`` to 64.9 ps after the port registers'
       mean arrival against sign-off's 58.8 ps (t30). In t31's global route
       the home registers' clock stood 72 ps before that mean and their
       paths missed by up to 66.8 ps, more than one buffer gives.
     - high
     - A register is delayed only while its clock stays within 35 ps of the
       port registers' mean, in up to four passes of one BUFx4 each while
       its outputs keep 45 ps.
     - open: not yet run (t31 stopped before its ECO)
   * - P24
     - The top's ECO repaired slew by sizing alone, and ``net37583`` (a
       BUFx16f with 18 loads over the release acks) kept 326.9 ps at FF
       against 320 ps (t30).
     - medium
     - The top's ECO design repair buffers wires over 120 um, as its
       global-route stage does.
     - open: not yet run
   * - P25
     - A hold chain moved behind its port buffer was left to the next
       round's design repair (P19).
     - medium
     - Design repair runs again in the same stage after chains move, at
       the tree stage, the global route and the ECO (t31's tree stage: 80
       chains moved, then repair).
     - t31 tree stage
   * - P26
     - The flow held clock paths to 90 ps at SS, taken as 1.5 times the
       typical corner's 60 ps from one BUFx8 stage. On a long branch wire
       the slew is mostly the wire's, which is the same at every corner,
       so a pin that met 90 ps at SS read 60.14 ps (t27) and 63.98 ps
       (t30) at TT.
     - medium
     - Every SDC of both levels holds clock paths to 60 ps at every corner
       (Tain-PWO constraints, section Design rules).
     - c22 tree stage: at most 49.7 ps at SS (41.4 ps at TT); the limit
       binds no repair (P27)
   * - P27
     - OpenSTA holds no pin to the SDC's clock-path limit, so no stage of
       the flow saw clock pin slew. The far pins of three queue entries'
       30-sink leaves read up to 69.2 ps at SS and 66.0 ps at TT once
       routed (c23), mostly in the leaf wire, and failed sign-off's clocks
       check.
     - high
     - A clock slew stage after the timing ECO reads every register clock
       pin on the extracted routing and splits each leaf with a pin over
       55 ps at SS between its buffer and a copy on the same input; the
       parent loses its double spacing, and a hold round of the ECO
       follows.
     - c24: 4 leaves split, at most 51.5 ps at SS after the stage, setup
       +6.5 ps, hold +7.5 ps at FF; sign-off's clocks check passes
   * - P28
     - Repair put a long wire's buffers on the straight line across a
       slice, and the legalizer moved them to the band and the spine beside
       it. The wire between them had no free column in its box, and the
       global router ran it over slice 2 (t31: all 289 overflow edges on
       one scan hop, one violation left in every detailed-route pass).
     - high
     - The top's global-route stage moves such buffers to the nearest
       channel or side strip around each design repair, which runs again on
       the wires this lengthens.
     - t32 global route: no overflow
   * - P29
     - The top's timing-driven placement kept 8,750 buffers from an early
       pass, some a few microns from both ends of their net, eight of them
       on the root-port address path into the home registers, and setup
       repair keeps buffers at the top (t31 tree stage -52.0 ps).
     - high
     - The top removes them after global placement, and design repair
       buffers the placed wires.
     - t32: tree stage setup -7.0 ps, global route -2.5 ps at SS
   * - P30
     - The half-cycle hop from a slice's lockup latch at the top into the
       slice's ``scan_in`` is timed in func mode through the slice's
       Liberty view, which hides the scan muxes that ``scan_en`` holds
       there (t33 sign-off: -16.4 ps at SS into ``u_slice6/scan_in[2]``,
       the latch's leaf 120.8 ps after its branch).
     - medium
     - The functional SDC cuts setup into ``u_slice*/scan_in*``, with
       ``make scan-input-proof`` showing that every SI pin that
       ``scan_in`` reaches has SE at 0 when ``scan_en`` is low.
     - t33 with the cut (``--only slack``): setup +6.4 ps at SS; no whole
       run yet
   * - P31
     - The flat clock skew read 138.4 ps against 100 ps (t33 on c25): the
       slice's sinks spread 85.9 ps after their pin's first cell, from far
       sinks buffered a level below a leaf and lightly loaded leaves well
       ahead of the rest, and the routed top tree came out wider than its
       tree stage's estimate.
     - high
     - The slice's tree stage measures far sinks from the leaf's output
       pin, balances groups only when 14 ps short, and delays leaves 45 ps
       ahead of the latest sink. The top's ECO delays every leaf of top
       registers and every slice whose earliest sink lies over 90 ps before
       the latest one. The level budgets are spreads (20, 55 and 90 ps).
     - ``make clock-insertion`` on t35 and c27: skew 72.5 ps, insertion
       544.4 ps; top registers 471.9 to 544.4 ps, slice pins 289.5 to
       298.8 ps, each slice's sinks 182.8 to 225.3 ps after the first cell
       (the top's clock window delayed nothing there)
   * - P32
     - The four-state reset check's RTL run did not compile in Icarus 13,
       which reads neither the recall unit's implication in a concurrent
       assertion nor an enum assigned from a conditional.
     - medium
     - The assertion as a plain expression, the state step as if/else.
     - ``make reset-xsim`` passes on the RTL at both levels and on the
       netlists of c27 and t35; the recall unit of 5f6a840 in its place
       stops with the same syntax error
   * - P33
     - The slice's partial ECO rounds repaired setup to 0 ps, and the clock
       stage's split and hold round took the send gate's enable from +0.1
       to -0.5 ps (c26 final stage).
     - medium
     - The partial rounds repair setup to a 5 ps margin.
     - c27: round 2 took the enable from -4.7 to +8.1 ps; sign-off setup
       +8.7 ps at SS, SIGNOFF PASS
   * - F1
     - A recall that follows a return waited for the returned write's
       request credit: the recall unit held the new request until the
       request port took it, and a recall arriving meanwhile started its
       wait only then, so its answer could miss 64 cycles or never come.
     - high
     - The recall unit is free once it has returned a line. Returned writes
       wait for their credits in a pending bit per window index, and ask
       again one at a time ahead of the slice's fresh requests.
     - bench ``recall``, ten recalls of slice 0 with its request credits
       held; ``tests/cases/tb_credit_recall_fault.patch`` puts the old
       behaviour back and the run fails
   * - F2
     - The top passed its window depth to the allocator and the release
       sequencer but not to the slices, so a top built at 128 kept slices
       at 256, whose write-backs stopped after seq 254 or left out of
       sequence order.
     - high
     - The depth is one setting of the whole unit in ``pwo_pkg``, so no
       level can be built at another (a hardened slice is placed with no
       parameter).
     - ``tests/cases/tb_window_depth.sh``: ``wrap``, ``sustained`` and
       ``burst`` at 128, and each fails with the slices held at 256
   * - F3
     - Sign-off held ``scan_en`` by case analysis in both modes and the
       flow cut its setup, so its tree into every SE pin and clock gate
       test pin was timed nowhere.
     - medium
     - A capture mode at both levels times ``scan_en`` as a data input with
       4000 ps on the 10 ns test clock.
     - early sign-off of both levels passes its constraints in the three
       modes; open: sign-off of a layout
   * - F4
     - The interface stated 108 cycles as the grant bound for full
       throughput, where the bench's default seed gives 1,989 writes per
       1,000 cycles.
     - low
     - The bound is 104 cycles (the default seed and seeds 1 to 20 give
       1,992 to 1,998), and the bench's sustained run judges there.
     - bench ``sustained``
