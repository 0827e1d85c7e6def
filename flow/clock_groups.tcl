# Clock tree helpers shared by the tree stages

# Net that a clock net traces back to through buffers and inverters
proc clock_source {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return [$net getName]
}

# Group of a clock net: the clock gate above it, or else its source net
proc clock_group {net} {
  global clock_group_of
  if {[info exists clock_group_of($net)]} {
    return $clock_group_of($net)
  }
  set group [$net getName]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set group [clock_group [[$inst findITerm A] getNet]]
    }
  }
  set clock_group_of($net) $group
  return $group
}

# Register leaves of the tree: buffers that drive register clock pins
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers == 0} continue
    lappend leaves [list $inst [clock_source $net] {*}[$inst getLocation]]
  }
  return $leaves
}

# Slow-corner clock arrival at every register and SRAM clock pin, by group.
# A hardened slice's pin is left to the caller.
proc report_clock_groups {clock} {
  set arrivals [dict create]
  set untimed 0
  foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(DFF|SDF|DLL|DHL|fake)} [$master getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr untimed
      continue
    }
    dict lappend arrivals [clock_group $net] $arrival
  }
  puts [format "%-52s %6s %8s %8s %8s" group sinks min mean max]
  set low inf
  set high -inf
  foreach group [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $group]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set first [lindex $values 0]
    set last [lindex $values end]
    puts [format "%-52s %6d %8.1f %8.1f %8.1f" $group [llength $values] $first \
      [expr {$sum / [llength $values]}] $last]
    if {$group ne "ring_clk"} {
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
  }
  puts [format "%s: insertion %.1f to %.1f ps, skew %.1f ps; %d pins untimed" $clock $low $high \
    [expr {$high - $low}] $untimed]
}

# Leaf buffers of one clock beside their registers
# On a small tree the builder can leave its level-balancing buffers stacked
# at the root, so that a leaf drives registers tens of microns away: the
# slice's ring leaf clkbuf_2_3_0_ring_clk stood 45 um from its 18 registers
# and gave 79.7 ps of clock slew at TT against 60 ps (run c10), and the
# top's ring leaf stood 172 um from u_ring_reset_sync (370.8 ps, run t17).
# Every buffer under the named net whose loads are all standard cells
# (registers, latches, clock gates) moves to the centre of those loads. The
# caller legalizes.
proc leaves_to_sinks {root_net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[clock_source $net] ne $root_net_name} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$leaf || $count == 0} continue
    set x [expr {int($sum_x / $count)}]
    set y [expr {int($sum_y / $count)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$distance < 5} continue
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    puts [format "cts: leaf %s of %s moved %.1f um to its %d loads" [$inst getName] $root_net_name $distance $count]
    incr moved
  }
  puts "cts: $moved leaf buffers of $root_net_name moved to their loads"
  return $moved
}
