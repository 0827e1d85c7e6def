# Timing ECO on the routed database of either level
# Setup and hold are repaired on extracted parasitics, only the new and
# resized cells move, and only the nets whose pins changed are routed again.
# A round that routed every net again moves the timing it repaired (slice
# c19c: hold -4.5 ps and slew 0.350 ns after a repair to +20 ps and 0.288
# ns), so a second round repairs on its extraction (ECO_INPUT, ECO_ROUND=2)
# and routes only what it touched (ECO_PARTIAL_ONLY=1). Should that partial
# route not end clean, the first round's database stands.
source flow/setup.tcl
source flow/report.tcl
source flow/eco_procs.tcl

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set partial_only [expr {[info exists ::env(ECO_PARTIAL_ONLY)] && $::env(ECO_PARTIAL_ONLY) eq "1"}]
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$out_dir/6_route.odb"}]
# The clock slew stage runs a round of its own into its own database
set output_db [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$out_dir/6_eco.odb"}]

# The next session of the stage: a second round, or a retry of a stopped
# partial route. This session names it in 6_eco.next and ends, and the make
# step starts it, so that only one session holds a database at a time. Run
# from inside this session, the second round and its retry had kept every
# earlier session's memory (about 11 GB each at the slice), and the kernel's
# out-of-memory killer stopped the release run's slice ECO beside two other
# runs (its log: 'make[1]: *** [flow/flow.mk:141: build/pwo_slice/6_eco.odb]
# Killed').
proc next_session {log script vars} {
  global out_dir
  set handle [open $out_dir/6_eco.next w]
  puts $handle [join [concat [list $log $script] $vars] " "]
  close $handle
  puts "eco: next session $script ([join $vars { }])"
  exit
}
set tag [expr {$round == 1 ? "6_eco" : "6_eco_round$round"}]
if {$round == 1} {
  file delete -force $reports/6_eco_fallback.txt
}
puts "eco: round $round on $input_db"
read_db $input_db
set ::clock_tree_built 1
constrain_design
set block [ord::get_db_block]
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extracted parasitics at both corners
# The SDC is read again once they are in, since its port budgets start at the
# mean clock arrival, which the parasitics move.
proc extract_and_read {name} {
  global out_dir input_db
  # In a session of its own, since extraction drops the patch wires of the
  # database that it runs on (run c9)
  exec env EXTRACT_DB=$input_db EXTRACT_SPEF=$out_dir/$name.spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$name.spef
  }
  read_sdc $::env(SDC)
}
extract_and_read ${tag}_before
stage_report ${tag}_before

# Clock pin of the slice to the size of the other pins
# A floorplan that placed clk 48 nm wide and 400 nm deep gave the top's router
# no access point on it or on the pins beside it (DRT-0073). Such a pin
# becomes a 24 x 84 nm pin on the same track at the edge, and its net is
# routed again.
set forced {}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
if {$design eq "pwo_slice" && [$clock_box getDX] > 24 * [$block getDbUnitsPerMicron] / 1000} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm clk]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge [[$block getDieArea] yMax]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$centre - 12 * $dbu / 1000}] [expr {$edge - 84 * $dbu / 1000}] \
    [expr {$centre + 12 * $dbu / 1000}] $edge
  $bpin setPlacementStatus FIRM
  lappend forced [$bterm getNet]
  puts "eco: clk pin now [expr {($centre - 12 * $dbu / 1000) / double($dbu)}] to\
    [expr {($centre + 12 * $dbu / 1000) / double($dbu)}] um at the edge"
}

# Cells and connections before the repair
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_location [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
# Incremental global routing stays off during repair, since hold repair under
# it had not ended after 35 minutes (run c5). The touched nets are routed
# globally afterwards.
# The resizer tells the global router of every cell it changes. On a routed
# database whose router holds no route that stopped with signal 11 (run c9:
# getPinGridPositions when rebuffering, addDirtyNet when swapping a cell),
# so the design is routed globally first. Setup repair then sizes, swaps
# and removes cells but inserts none, since rebuffering on that route gave
# RSZ-0074 (a tree that reaches 2 of 3 pins). Should it still stop on that
# error, the stage says so and goes on to hold repair.
# A round that routes only what it touched keeps every other net's guides,
# which its wires follow. The second round of run c20, which routed its
# touched nets along a fresh global route of every net, held 179 violations
# through every pass, shorts of new wires across kept ones among them.
if {$partial_only} {
  global_route {*}$grt_layer_args -start_incremental -allow_congestion
} else {
  global_route {*}$grt_layer_args -congestion_iterations 10 -allow_congestion
}

# Slew and capacitance first, on the extracted wires. The repair of the
# global-route stage saw placement estimates only, and long nets read up to
# 0.43 ns of slew at the slice and 0.85 ns at the top once extracted (runs c9
# and t16).
# A round that will route every net again repairs with margins, since slice
# c13b's full reroute moved setup by 12 ps and hold by 15 ps from what its
# repair had reached, and c19c's moved slew from under 0.288 ns to 0.350 ns
# on 13 scan inputs.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1" && !$partial_only}]
set slew_margin [expr {$full_route ? 20 : 10}]
# The top's round that routes every net again first gives late-data registers
# with spare output time a later clock (skew_late_registers in
# flow/eco_procs.tcl): sizing alone had left the root-port home paths at the
# margin, and the routes after it took them to -6.1 ps (t27) and -8.9 ps
# (t28b) at sign-off. The partial round inserts no clock buffer, since it
# keeps the incremental global route.
# A register is delayed only while its clock stays within 35 ps of the port
# registers' mean, which leaves 23.8 ps of sign-off's port skew bound to the
# route and the other corners. Up to four passes add one buffer each, while
# the register's outputs keep 45 ps: in run t31's global route the home
# registers' clock stood 72 ps before that mean and their paths missed by
# up to 66.8 ps.
# The same round first brings every leaf of top registers and every slice
# into a window of 90 ps before the latest sink of either level
# (balance_clock_window in flow/eco_procs.tcl), for the flat skew of 100 ps.
# The SDC's port budgets count from the mean clock arrival at the port
# registers, which the window moves, so the SDC is read again after it.
if {$full_route && $design eq "tain_pwo"} {
  if {[balance_clock_window 90 2 30] > 0} {
    read_sdc $::env(SDC)
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    if {[skew_late_registers 15 45 35] == 0} break
  }
}
# At the top a long wire gets a buffer as at the global-route stage: net37583
# (a BUFx16f with 18 loads over the release acks) read 326.9 ps of slew at FF
# against 320 ps at sign-off, and repair by slew alone only resized one cell
# (run t30).
set wire_args [expr {$design eq "tain_pwo" ? {-max_wire_length 120} : {}}]
if {[catch {repair_design -slew_margin $slew_margin -cap_margin $slew_margin {*}$wire_args} message]} {
  puts "eco: design repair stopped: $message"
}
# A partial round at the top repairs setup with the same margin: its route of
# the touched nets moved the repaired root-port address paths from +1.0 to
# -10.3 ps in the flow (run t27; t25 from 0.0 to -3.4 ps), and sign-off read
# -6.1 ps. The slice's partial rounds keep 5 ps: in run c26 the second round
# took u_request.u_send_gate.u_icg/ENA from -4.7 to +0.1 ps, and the clock
# stage's split and hold round left it at -0.5 ps in the final stage.
set setup_margin [expr {$full_route || $design eq "tain_pwo" ? 15 : 5}]
set hold_margin [expr {$full_route ? 20 : 10}]
# At the top, setup repair keeps the port buffers (run t23d sign-off,
# electrical: 14 root-port address inputs had lost theirs).
set keep_port_buffers [expr {$design eq "tain_pwo" ? {-skip_buffer_removal} : {}}]
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 200 -skip_buffering -skip_gate_cloning {*}$keep_port_buffers} message]} {
  puts "eco: setup repair stopped: $message"
}
repair_hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 30
# At the top, a port buffer behind a hold chain moves ahead of it while a
# load's setup slack is under 50 ps, not only once it fails: the chain
# (hold34951, 28 ps at SS) sat between rp0_addr[35] and the buffer that
# drives the home hash, whose paths setup repair had left at its margin and
# whose reroute took to -6.1 ps at sign-off (run t27).
set bypassed [bypass_hold_buffers $hold_margin [expr {$design eq "tain_pwo" ? 50 : 0}]]
shrink_hold_buffers $hold_margin
# A chain moved behind its port buffer can drive that buffer's far loads: in
# run t30's first round the HB4xp67 hold42720 drove rp1_valid's loads with
# 486 ps of slew, left until the second round. Design repair runs again.
if {$bypassed > 0} {
  if {[catch {repair_design -slew_margin $slew_margin -cap_margin $slew_margin {*}$wire_args} message]} {
    puts "eco: design repair after the moved chains stopped: $message"
  }
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_location $name]} continue
  if {[lindex [dict get $before_location $name] 0] ne [$inst getMaster]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# New and resized cells keep a site free on each side. Without it they took
# the pin access of routed neighbours: the top's reroute stopped on
# u_port0.slot0_write[399]_reg/SE (DRT-1231) and its retry still had 39,919
# violations after the first pass (run t17).
set padded 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getMaster] eq "NULL"} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dpl::set_padding_inst $inst 1 1
  incr padded
}
puts "eco: $padded new or resized cells padded by a site"

# Placement groups go before legalization. With the top's broadcast-stage
# group in place, detailed_placement stopped with signal 11 in its padding
# check (run t23, after 854 hold buffers). Every old cell is locked here, so
# the group holds nothing that could move.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or whose cells moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_location $name] || \
      [dict get $before_location $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net $forced {
  dict set touched [$net getName] $net
}
# In a partial route, the nets of the cells that share a row with a new or
# moved cell and stand within two sites of it are routed again too. Their
# kept wires had taken every access point of such a neighbour's pin, and the
# router stopped on it (run c20's second round: DRT-1231 on
# u_writeback.llc_wr_data[80]_reg/SE beside a new hold buffer).
set neighbours 0
if {!$full_route} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {2 * $site_width}]
  set moved_rows [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    dict lappend moved_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $moved_rows [$box yMin]]} continue
    foreach span [dict get $moved_rows [$box yMin]] {
      lassign $span moved_min moved_max
      if {[$box xMax] + $reach < $moved_min || $moved_max + $reach < [$box xMin]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells routed again"
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $moved] cells new, resized or moved; [dict size $touched] nets to route, $destroyed wires removed"

# Routing of the touched nets, then fill
# The router first routes only the touched nets. It can stop on a pin of an
# untouched cell without access point (DRT-1231, c19 on a flop's D pin beside
# a new hold buffer). The wires of every net on that cell then go too and the
# touched nets are routed again, up to five times. On c13 that retry left 814
# violations, but c13 carried the trunk rule of twice the width that the kit
# does not allow, which stalled c16's route the same way. A route that still
# stops, or ends with violations, falls back to routing every signal net
# again along a fresh global route, as the route stage would, which costs a
# whole route. ECO_FULL_ROUTE=1 goes there at once, in every round.
# A route's violation report is kept under the attempt's name before the
# next attempt overwrites it, with a count by type and the first nets and
# instances it names, so that a stall can be read afterwards.
proc keep_drc {report name} {
  global reports tag
  if {![file exists $report]} {
    return
  }
  set kept $reports/${tag}_drc_$name.rpt
  file copy -force $report $kept
  set file [open $report]
  set text [read $file]
  close $file
  set types [dict create]
  foreach {- type} [regexp -all -inline -line {^violation type:\s*(.+)$} $text] {
    dict incr types [string trim $type]
  }
  set sources [dict create]
  foreach {- line} [regexp -all -inline -line {srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $line] {
      dict incr sources $source
    }
  }
  puts "eco: $name left [::tcl::mathop::+ 0 {*}[dict values $types]] violations, kept in $kept"
  dict for {type count} $types {
    puts "eco:   $count $type"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $sources]
  puts "eco:   most named: [lrange $ranked 0 19]"
}
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
# Signal nets named as sources of the violations in a route report
proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      set net NULL
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      } elseif {![string match *:* $source]} {
        set net [$block findNet $source]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}
proc destroy_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
if {[dict size $touched] > 0} {
  set full $full_route
  set rerouted $full
  if {$full} {
    puts "eco: ECO_FULL_ROUTE=1, every signal net is routed again"
    puts "eco: [destroy_signal_wires $block] signal wires removed"
  }
  utl::teeFileBegin $reports/${tag}_congestion.txt
  if {$partial_only} {
    global_route {*}$grt_layer_args -end_incremental -allow_congestion -verbose
  } else {
    global_route {*}$grt_layer_args -congestion_iterations 10 -allow_congestion -verbose
  }
  utl::teeFileEnd
  set drc_report $reports/${tag}_drc.rpt
  file delete -force $drc_report
  utl::teeFileBegin $reports/${tag}_route_0.txt
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  set violations [route_violations $drc_report]
  # A round that routes only what it touched retries a stopped route in a
  # session of its own (flow/eco_retry.tcl), since the router keeps the
  # stopped route in its memory.
  if {$partial_only && $failed} {
    set instances [unreachable_instances $reports/${tag}_route_0.txt]
    keep_drc $drc_report attempt0
    if {[llength $instances]} {
      puts "eco: DRT-1231 on [join [lmap inst $instances {$inst getName}] {, }];\
        [destroy_instance_wires $instances] wires of their nets removed, retry in a session of its own"
      write_db $out_dir/${tag}_retry.odb
      next_session ${tag}_retry.log eco_retry.tcl [list ECO_RETRY_DB=$out_dir/${tag}_retry.odb \
        ECO_RETRY_OUT=$output_db ECO_RETRY_FALLBACK=$input_db ECO_RETRY_TAG=${tag}_retry]
    }
  }
  set attempt 0
  while {!$full && $failed && $attempt < 5} {
    set instances [unreachable_instances $reports/${tag}_route_$attempt.txt]
    if {![llength $instances]} break
    incr attempt
    # The stopped route leaves its partial wires behind, and a later route
    # takes them as kept wires whose violations it never clears: the retries
    # of runs c19, t23c and c20 held exactly the count at which the stopped
    # route had left off (183, 293, 152) through every pass. So the wires of
    # every touched net go again, with those of the named cells' nets.
    set again 0
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr again
      }
    }
    puts "eco: DRT-1231 on [join [lmap inst $instances {$inst getName}] {, }];\
      [destroy_instance_wires $instances] wires of their nets and $again partial wires of touched nets\
      removed, route attempt $attempt"
    keep_drc $drc_report attempt[expr {$attempt - 1}]
    file delete -force $drc_report
    utl::teeFileBegin $reports/${tag}_route_$attempt.txt
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    utl::teeFileEnd
    set violations [route_violations $drc_report]
  }
  # Violations left by a partial route sit between new wires and kept ones,
  # which the router does not rip up (c19: 183 in every pass, each pass a
  # few seconds). The wires of every net that a violation names go, and the
  # touched nets are routed again, up to three times.
  set cleanup 0
  while {!$full && !$failed && $violations > 0 && $cleanup < 3} {
    set nets [violating_nets $drc_report]
    if {![llength $nets]} break
    incr cleanup
    set removed 0
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "eco: $violations violations on [llength $nets] nets, $removed wires removed, cleanup route $cleanup"
    keep_drc $drc_report before_cleanup$cleanup
    file delete -force $drc_report
    utl::teeFileBegin $reports/${tag}_route_cleanup_$cleanup.txt
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    utl::teeFileEnd
    set violations [route_violations $drc_report]
  }
  if {!$full && ($failed || $violations > 0)} {
    if {$failed} {
      puts "eco: detailed_route of the touched nets stopped ($message)"
    } else {
      puts "eco: detailed_route of the touched nets left $violations violations"
    }
    keep_drc $drc_report partial
    if {$partial_only} {
      puts "eco: FALLBACK, round $round routes only what it touched, so its repair is dropped and the\
        database of round [expr {$round - 1}] stands ($input_db)"
      set handle [open $reports/6_eco_fallback.txt w]
      puts $handle "$tag: partial route not clean; the database of round [expr {$round - 1}] stands ($input_db)"
      close $handle
      file copy -force $input_db $output_db
      exit
    }
    puts "eco: every signal net is routed again, [destroy_signal_wires $block] wires removed"
    set rerouted 1
    utl::teeFileBegin $reports/${tag}_congestion_full.txt
    global_route {*}$grt_layer_args -congestion_iterations 10 -allow_congestion -verbose
    utl::teeFileEnd
    file delete -force $drc_report
    utl::teeFileBegin $reports/${tag}_route_full.txt
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    utl::teeFileEnd
    set violations [route_violations $drc_report]
  }
  if {$failed} {
    error "eco: detailed_route stopped after every signal net was routed afresh: $message"
  }
  puts "eco: detailed route ended with $violations violations"
}
# Rows of LVT and SLVT cells need fillers of their own implant (DPL-0050)
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Second round after a full reroute, planned or not
# It repairs what the reroute moved and routes only the nets it touched; a
# partial route that does not end clean leaves round 1's database standing.
if {$round == 1 && [info exists rerouted] && $rerouted} {
  write_db $out_dir/6_eco_round1.odb
  puts "eco: round 1 routed every net again, so round 2 repairs its extraction"
  next_session 6_eco_round2.log eco.tcl [list ECO_ROUND=2 ECO_PARTIAL_ONLY=1 ECO_INPUT=$out_dir/6_eco_round1.odb]
} else {
  write_db $output_db
}
