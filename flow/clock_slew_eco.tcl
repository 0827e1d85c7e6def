# Clock slew ECO on the timing ECO's database
# Sign-off holds every register clock pin to 60 ps of slew at TT, but OpenSTA
# holds no pin to the SDC's clock-path limit, so neither repair nor the
# flow's reports see them. Once routed, the far pins of a 30-sink leaf read
# up to 69.2 ps at SS and 66.0 ps at TT (slice c23), most of it in the leaf
# wire. Each leaf with a pin over the target is split in
# two along its longer side: the buffer keeps one half, a copy of it on the
# same input takes the other, and each stands at its half's centre, so the
# registers keep their level in the tree.
source flow/setup.tcl
source flow/eco_procs.tcl

set input_db $out_dir/6_eco.odb
set output_db $out_dir/6_clock_split.odb
file delete -force $out_dir/6_clock.split
read_db $input_db
set ::clock_tree_built 1
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extracted parasitics
exec env EXTRACT_DB=$input_db EXTRACT_SPEF=$out_dir/6_clock_before.spef \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_clock_before.spef
}
read_sdc $::env(SDC)

# Clock pins over the target
# The SS slew runs about 5% over TT's on these wires, so 55 ps at SS keeps
# TT near 52 ps, with room for the new route.
set target 55.0
set over_pins {}
set leaf_nets [dict create]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} continue
  lappend over_pins [list [get_full_name $pin] $slew]
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaf_nets [$net getName] $net
}
puts [format "clock_eco: worst clock pin slew %.1f ps at SS, %d pins over %.0f ps on %d nets" \
  $worst [llength $over_pins] $target [dict size $leaf_nets]]
foreach entry [lsort -real -decreasing -index 1 $over_pins] {
  puts [format "clock_eco:   %6.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
}
if {[dict size $leaf_nets] == 0} {
  file copy -force $input_db $output_db
  exit
}

# Split leaves
# The incremental global route starts ahead of the edits, so that it takes
# the new nets along.
remove_fillers
global_route {*}$grt_layer_args -start_incremental -allow_congestion
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc place_at {inst point} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set left [expr {int([lindex $point 0]) - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation [expr {$origin_x + ($left - $origin_x) / $site * $site}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}
set moved {}
set touched [dict create]
dict for {name net} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "clock_eco: $name is not driven by a buffer and stays"
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} {
    puts "clock_eco: $name has [llength $sinks] sinks and stays"
    continue
  }

  # Halves along the longer side
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $sinks]
  set half [expr {[llength $ordered] / 2}]
  set kept [lrange $ordered 0 [expr {$half - 1}]]
  set split [lrange $ordered $half end]

  set copy_name [unique_name clkslew]
  set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach iterm $split {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $buffer [centre $kept]
  place_at $copy [centre $split]
  lappend moved $buffer $copy
  # The parent's double spacing goes, since with it the rerouted parent took
  # 124 um of M5 and M6 for the 72 um it had had, and its leaves came 26 ps late
  $parent setNonDefaultRule NULL
  foreach touched_net [list $parent $net $copy_net] {
    dict set touched [$touched_net getName] $touched_net
  }
  puts "clock_eco: $name split, [llength $kept] sinks kept and [llength $split] on $copy_name"
}
if {[llength $moved] == 0} {
  file copy -force $input_db $output_db
  exit
}

# The split moves clock arrivals by a few ps, so the make step runs a hold
# round of the timing ECO after this session
set handle [open $out_dir/6_clock.split w]
puts $handle [join [dict keys $leaf_nets] \n]
close $handle

# Legalize the moved buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $moved {
  dpl::set_padding_inst $inst 1 1
}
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

# Nets of the moved buffers and of their row neighbours
# Kept wires can take every access point of a neighbour's pin (DRT-1231).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $moved {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [[$other getMaster] getType] ne "CORE"} continue
    if {[$other_box xMax] + 2 * $site_width < [$box xMin] || [$box xMax] + 2 * $site_width < [$other_box xMin]} continue
    foreach iterm [$other getITerms] {
      set other_net [$iterm getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
        dict set touched [$other_net getName] $other_net
      }
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "clock_eco: [llength $moved] buffers placed, [dict size $touched] nets to route, $destroyed wires removed"
global_route {*}$grt_layer_args -end_incremental -allow_congestion -verbose

# Route
# A route stopped by DRT-1231 is retried in a session of its own, as in the
# timing ECO. Violations between new and kept wires go with the wires of the
# nets they name, up to three times.
set drc_report $reports/6_clock_drc.rpt
file delete -force $drc_report
utl::teeFileBegin $reports/6_clock_route_0.txt
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set instances [unreachable_instances $reports/6_clock_route_0.txt]
  if {![llength $instances]} {
    puts "clock_eco: FALLBACK, the route stopped ($message), so the timing ECO's database stands"
    set handle [open $reports/6_clock_fallback.txt w]
    puts $handle "6_clock: the route stopped ($message); the timing ECO's database stands"
    close $handle
    file copy -force $input_db $output_db
    file delete -force $out_dir/6_clock.split
    exit
  }
  puts "clock_eco: DRT-1231 on [join [lmap inst $instances {$inst getName}] {, }];\
    [destroy_instance_wires $instances] wires of their nets removed, retry in a session of its own"
  write_db $out_dir/6_clock_retry.odb
  set handle [open $out_dir/6_eco.next w]
  puts $handle [join [list 6_clock_retry.log eco_retry.tcl ECO_RETRY_DB=$out_dir/6_clock_retry.odb \
    ECO_RETRY_OUT=$output_db ECO_RETRY_FALLBACK=$input_db ECO_RETRY_TAG=6_clock_retry] " "]
  close $handle
  exit
}
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  foreach {- sources} [regexp -all -inline -line {srcs:(.*)$} [read $handle]] {
    foreach source [regexp -all -inline {\S+} $sources] {
      set net NULL
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return [dict values $nets]
}
for {set cleanup 1} {$cleanup <= 3} {incr cleanup} {
  set nets [violation_nets $drc_report]
  if {![llength $nets]} break
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock_eco: violations on [llength $nets] nets, their wires removed, cleanup route $cleanup"
  file rename -force $drc_report $reports/6_clock_drc_before_cleanup$cleanup.rpt
  utl::teeFileBegin $reports/6_clock_route_cleanup_$cleanup.txt
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    break
  }
}
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$failed || $violations > 0} {
  set reason [expr {$failed ? "the route stopped ($message)" : "the route left $violations violations ($drc_report)"}]
  puts "clock_eco: FALLBACK, $reason, so the timing ECO's database stands"
  set handle [open $reports/6_clock_fallback.txt w]
  puts $handle "6_clock: $reason; the timing ECO's database stands"
  close $handle
  file copy -force $input_db $output_db
  file delete -force $out_dir/6_clock.split
  exit
}

# Fill
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $output_db
