# Holds a placed level to its floorplan and scan targets (openroad -exit -db DB scripts/check_floorplan.tcl)

set failures 0

proc report {ok name text} {
  if {$ok} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "floorplan check: $::failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

# Text with its faults, if any, appended
proc describe {text faults} {
  if {![llength $faults]} {
    return $text
  }
  return "$text ([join $faults {; }])"
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

# Edge of the box (north, south, east or west) that the inner box lies closest to
proc side_of {outer inner} {
  set gaps [list \
    north [expr {[$outer yMax] - [$inner yMax]}] \
    south [expr {[$inner yMin] - [$outer yMin]}] \
    east [expr {[$outer xMax] - [$inner xMax]}] \
    west [expr {[$inner xMin] - [$outer xMin]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $side
      set nearest $gap
    }
  }
  return $best
}

# Database and level
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  report 0 database "no placed database was loaded (give it with -db)"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set level [$block getName]
if {$level ni {pwo_slice tain_pwo}} {
  report 0 database "top block is $level, which is neither pwo_slice nor tain_pwo"
  finish
}
puts "level $level"

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]

# Ports by plain name, since netlists may escape the bus brackets
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}

proc pins_matching {pattern} {
  set found {}
  dict for {name bterm} $::ports {
    if {[string match $pattern $name] && [llength [$bterm getBPins]]} {
      lappend found $name $bterm
    }
  }
  return $found
}

# Every pin that matches the patterns must lie on the given edge, and on the given layers if any
proc check_pin_side {name patterns side layers} {
  set count 0
  set misses {}
  foreach pattern $patterns {
    foreach {port bterm} [pins_matching $pattern] {
      incr count
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          set where [side_of $::die $box]
          if {$where ne $side || ($layers ne {} && $layer ni $layers)} {
            lappend misses "$port ($where, $layer)"
          }
        }
      }
    }
  }
  if {!$count} {
    report 0 $name "no placed pin matches $patterns"
    return
  }
  set wanted "the $side edge[expr {$layers ne {} ? " on [join $layers /]" : ""}]"
  report [expr {![llength $misses]}] $name \
    [describe "[expr {$count - [llength $misses]}] of $count pins on $wanted" [lrange $misses 0 4]]
}

# Edge that all signal pins of a macro face, or "mixed"
proc pin_face {inst} {
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend sides [side_of [$inst getBBox] [$iterm getBBox]]
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}

# Routing layers
set top_layer [dict get {pwo_slice M6 tain_pwo M7} $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_settings 0
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne ""} {
  incr layer_settings
  report [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_setting \
    "the flow's MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the target is $top_layer"
}
if {[$block getMaxRoutingLayer] > 0} {
  set stored [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  incr layer_settings
  report [expr {$stored eq $top_layer}] routing_database \
    "the database's highest routing layer is $stored, the target is $top_layer"
}
if {!$layer_settings} {
  report 0 routing_setting "neither MAX_ROUTING_LAYER nor the database names a highest routing layer"
}

set high_pins {}
dict for {name bterm} $ports {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
report [expr {![llength $high_pins]}] pin_layers \
  [describe "[llength $high_pins] signal pins above $top_layer" [lrange $high_pins 0 4]]

# Scan chains
# A chain is followed from scan_in[k] through SI pins, buffers, lockup latches and, at the
# top, through each slice from its scan_in[k] to its scan_out[k], until scan_out[k].
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_latch {master} {
  return [regexp {^(DLL|DHL)} [$master getName]]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# The scan sinks that a net reaches through buffers: {kind object} pairs
proc scan_sinks {net index} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 64} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string map {\\ ""} [$bterm getName]] eq "scan_out\[$index\]"} {
        lappend found end $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found flop $inst
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found latch $inst
      } elseif {[$master isBlock] && [string map {\\ ""} $pin] eq "scan_in\[$index\]"} {
        lappend found block $inst
      } elseif {[is_buffer $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  set start [dict get $::ports "scan_in\[$index\]"]
  set net [$start getNet]
  set flops 0
  set blocks {}
  set visited {}
  while 1 {
    set sinks [scan_sinks $net $index]
    if {![llength $sinks]} {
      return [list broken $flops $blocks "[$net getName] reaches no scan pin"]
    }
    if {[llength $sinks] > 2} {
      return [list broken $flops $blocks "[$net getName] forks to [expr {[llength $sinks] / 2}] scan pins"]
    }
    lassign $sinks kind object
    if {$kind eq "end"} {
      return [list ok $flops $blocks ""]
    }
    if {[dict exists $visited $object]} {
      return [list broken $flops $blocks "loop at [$object getName]"]
    }
    dict set visited $object 1
    switch $kind {
      flop {
        incr flops
        set net [output_net $object]
      }
      latch {
        set net [output_net $object]
      }
      block {
        lappend blocks [$object getName]
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list broken $flops $blocks "[$object getName] drives no net"]
    }
  }
}

if {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN) eq "0"} {
  puts "SKIP  scan: CHECK_SCAN=0, chains are not stitched yet"
} else {
  set lengths {}
  set chain_faults {}
  for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $ports "scan_in\[$index\]"] || ![dict exists $ports "scan_out\[$index\]"]} {
      lappend chain_faults "chain $index has no scan_in or scan_out port"
      continue
    }
    lassign [trace_chain $index] state flops blocks why
    lappend lengths $flops
    if {$state ne "ok"} {
      lappend chain_faults "chain $index broken after $flops flops, $why"
    } elseif {$level eq "tain_pwo" && $blocks ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
      lappend chain_faults "chain $index passes the slices as {$blocks}"
    }
  }
  report [expr {![llength $chain_faults]}] scan_chains \
    [describe "[expr {8 - [llength $chain_faults]}] of 8 chains run from scan_in to scan_out" $chain_faults]
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    report [expr {$spread <= 1}] scan_balance "flops per chain {$lengths}, spread $spread (at most 1)"
  }
}

# Home slice
if {$level eq "pwo_slice"} {
  # Cells and macros over the core, without taps and endcaps
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  # 54% is the starting utilization, so it is judged on the floorplan
  # database; placement adds repair buffers on top.
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "0"} {
    puts [format "SKIP  utilization: %.1f %% of the core after placement, judged at the floorplan" $utilization]
  } else {
    report [expr {abs($utilization - 54.0) <= 3.0}] utilization \
      [format "%.1f %% of the core (54 %% within 3 points)" $utilization]
  }

  set aspect [expr {$core_width / $core_height}]
  report [expr {abs($aspect - 1.4) <= 0.05}] aspect \
    [format "core %.1f x %.1f um, %.3f to 1 (1.4 within 0.05)" $core_width $core_height $aspect]

  # Macros and the edge their signal pins face
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros [[$inst getMaster] getName] $inst
    }
  }
  foreach {master wanted} {fakeram7_64x256 2 fakeregfile_64x64 1 fakeram_256x128 1} {
    set count [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    report [expr {$count == $wanted}] macro_count "$count of $master (wanted $wanted)"
  }

  foreach {master face edge} {fakeram7_64x256 west east fakeram_256x128 east west} {
    if {![dict exists $macros $master]} continue
    foreach inst [dict get $macros $master] {
      set box [$inst getBBox]
      set found [pin_face $inst]
      set detail "[$inst getName] is [$inst getOrient] with its pins facing $found"
      set ok [expr {$found eq $face}]
      if {$master eq "fakeram_256x128"} {
        set ok [expr {$ok && [$inst getOrient] eq "MY"}]
      }
      report $ok macro_orientation "$detail (wanted $face[expr {$master eq "fakeram_256x128" ? ", MY" : ""}])"
      set offset [expr {$edge eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
      report [expr {[micron $offset] <= 10.0}] macro_place \
        [format "%s stands %.1f um from the core's %s edge (at most 10)" [$inst getName] [micron $offset] $edge]
    }
  }

  # Keep-outs: no standard-cell row within 1 um of a macro, or a halo of at least 1 um
  set keepout [expr {round(1.0 * $dbu)}]
  foreach group [dict values $macros] {
    foreach macro $group {
      set box [$macro getBBox]
      set halo [$macro getHalo]
      if {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $keepout} {
        report 1 keepout "[$macro getName] has a halo"
        continue
      }
      set close {}
      foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $keepout && [$rbox xMax] > [$box xMin] - $keepout &&
            [$rbox yMin] < [$box yMax] + $keepout && [$rbox yMax] > [$box yMin] - $keepout} {
          lappend close [$row getName]
        }
      }
      report [expr {![llength $close]}] keepout \
        [describe "[$macro getName] has [llength $close] rows within 1 um" [lrange $close 0 2]]
    }
  }

  # Pin sides
  check_pin_side spine_pins {bus0_* bus1_* rel_ptr* ack_vec* queue_credit* clk} north {M3 M5}
  check_pin_side llc_pins {llc_*} south {}
  set clock [dict get $ports clk]
  set clock_box [[lindex [$clock getBPins] 0] getBBox]
  set off_centre [micron [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  report [expr {$off_centre <= 10.0}] clock_pin [format "clk is %.1f um from the middle of the north edge (at most 10)" $off_centre]

  # Pins against the fixed plan, box by box
  set plan_file [file join [file dirname [info script]] .. flow slice_pins.tcl]
  if {[catch {source $plan_file; slice_pin_plan $block} plan]} {
    report 0 pin_plan "the plan could not be read from $plan_file: $plan"
  } else {
    set misses {}
    foreach entry $plan {
      lassign $entry name layer x edge
      set bterm [$block findBTerm $name]
      set wanted [slice_pin_box $block $layer $x $edge]
      set found {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$found ne [list [list $layer {*}$wanted]]} {
        set where [lmap shape $found {format "%s at %.3f" [lindex $shape 0] [micron [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]]}]
        lappend misses [format "%s on %s at %.3f, found %s" $name $layer [micron $x] \
          [expr {[llength $where] ? [join $where ", "] : "no pin"}]]
      }
    }
    report [expr {![llength $misses]}] pin_plan \
      [describe "[expr {[llength $plan] - [llength $misses]}] of [llength $plan] pins on their planned sites" [lrange $misses 0 4]]
  }

  # Tracks and spacing, read from the pins alone
  set tracks {}
  foreach {layer offset pitch} {M3 0.009 0.036 M5 0.012 0.048} {
    dict set tracks $layer [list [expr {round($offset * $dbu)}] [expr {round($pitch * $dbu)}]]
  }
  set off_track {}
  set by_row {}
  dict for {name bterm} $ports {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $tracks $layer]} {
          lappend off_track "$name on $layer"
          continue
        }
        lassign [dict get $tracks $layer] offset pitch
        if {($middle - $offset) % $pitch} {
          lappend off_track [format "%s at %.3f on %s" $name [micron $middle] $layer]
        }
        dict lappend by_row "[side_of $die $box] $layer" [list $middle $name]
      }
    }
  }
  report [expr {![llength $off_track]}] pin_tracks \
    [describe "[llength $off_track] pins off the M3 and M5 tracks" [lrange $off_track 0 4]]
  set crowded {}
  dict for {row pins} $by_row {
    set pitch [lindex [dict get $tracks [lindex $row 1]] 1]
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {$previous ne {} && [lindex $pin 0] - [lindex $previous 0] < 4 * $pitch} {
        lappend crowded "[lindex $previous 1] and [lindex $pin 1] on [lindex $row 1]"
      }
      set previous $pin
    }
  }
  report [expr {![llength $crowded]}] pin_spacing \
    [describe "[llength $crowded] pairs of pins less than four tracks apart" [lrange $crowded 0 4]]
}

# Top level
if {$level eq "tain_pwo"} {
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pwo_slice"} {
      report 0 slices "u_slice$index is missing or is not a pwo_slice"
      continue
    }
    dict set slices $index $inst
  }
  if {[dict size $slices] == 8} {
    set order_faults {}
    set channels {}
    foreach {orient first} {R0 0 MX 4} {
      for {set index $first} {$index < $first + 4} {incr index} {
        set inst [dict get $slices $index]
        if {[$inst getOrient] ne $orient} {
          lappend order_faults "u_slice$index is [$inst getOrient], not $orient"
        }
        if {$index == $first} continue
        set west [[dict get $slices [expr {$index - 1}]] getBBox]
        set box [$inst getBBox]
        if {[$box yMin] != [$west yMin]} {
          lappend order_faults "u_slice$index is not level with u_slice[expr {$index - 1}]"
        }
        lappend channels [micron [expr {[$box xMin] - [$west xMax]}]]
      }
    }
    set south_bottom [[[dict get $slices 0] getBBox] yMin]
    set south_top [[[dict get $slices 0] getBBox] yMax]
    set north_bottom [[[dict get $slices 4] getBBox] yMin]
    set north_top [[[dict get $slices 4] getBBox] yMax]
    if {$north_bottom <= $south_top} {
      lappend order_faults "the north row does not stand above the south row"
    }
    report [expr {![llength $order_faults]}] slice_rows \
      [describe "slices 0 to 3 in the south row (R0) and 4 to 7 in the north row (MX), west to east" $order_faults]
    set channels_ok 1
    foreach width $channels {
      if {$width < 0 || $width > 12.0} {
        set channels_ok 0
      }
    }
    report $channels_ok channels \
      "channel widths {[lmap width $channels {format %.1f $width}]} um (0 to 12)"

    # Edge bands of top rows, for the LLC port buffers
    set south_rows 0
    set north_rows 0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMax] <= $south_bottom} {
        incr south_rows
      }
      if {[$rbox yMin] >= $north_top} {
        incr north_rows
      }
    }
    foreach {edge depth rows} [list \
        south [micron [expr {$south_bottom - [$core yMin]}]] $south_rows \
        north [micron [expr {[$core yMax] - $north_top}]] $north_rows] {
      report [expr {$depth >= 4.0 && $depth <= 7.0 && $rows > 0}] edge_band \
        [format "%s band %.1f um deep (4 to 7) with %d rows" $edge $depth $rows]
    }

    # LLC pins beside their own slice
    set misplaced {}
    for {set index 0} {$index < 8} {incr index} {
      set box [[dict get $slices $index] getBBox]
      foreach {port bterm} [pins_matching "llc${index}_*"] {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {$middle < [$box xMin] - 6 * $dbu || $middle > [$box xMax] + 6 * $dbu} {
          lappend misplaced $port
        }
      }
    }
    report [expr {![llength $misplaced]}] llc_beside_slice \
      [describe "[llength $misplaced] LLC pins lie outside their slice's span" [lrange $misplaced 0 4]]
  }

  check_pin_side root_pins {rp0_* rp1_*} west {}
  check_pin_side llc_south_pins {llc0_* llc1_* llc2_* llc3_*} south {}
  check_pin_side llc_north_pins {llc4_* llc5_* llc6_* llc7_*} north {}
}

finish
