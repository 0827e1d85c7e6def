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
# tree builder's dummy loads (clkload*) don't count: one kept the top's ring
# leaf in place (run t18). The caller legalizes.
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
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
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

# Far clock sinks
# A sink far from its leaf buffer keeps a slow edge however the leaf is
# placed: the scan lockup latches stand at the next chain's first flop, and
# u_ring_reset_sync sits apart from the ring node (79.3 ps of slew at TT on
# the slice's scan_lockup_7, run c12; up to 264 ps at the top, run t18).
# Register, latch and, if asked, block clock pins more than the given
# distance from their driver get a buffer of their own, one for each 10 um
# square of such sinks on a net. Clock gates keep their place in the tree,
# which is balanced behind them. The caller legalizes.
proc buffer_far_sinks {max_distance {blocks 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend nets $net
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] - driver_x driver_y
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
      if {[$master isBlock] && !$blocks} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $max_distance} continue
      set key "[expr {int($x / (10.0 * $dbu))}],[expr {int($y / (10.0 * $dbu))}]"
      dict lappend groups $key $iterm
    }
    dict for {key iterms} $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $iterms] / $dbu}]
      set y [expr {$sum_y / [llength $iterms] / $dbu}]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] \
        -load_pins $pins -location [list $x $y] -buffer_name clkbuf_far_$count -net_name clknet_far_$count]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      puts [format "cts: %s at (%.1f, %.1f) for %d sinks of %s" [$buffer getName] $x $y [llength $pins] [$net getName]]
      incr count
    }
  }
  puts "cts: $count buffers for clock sinks over $max_distance um from their driver"
  return $count
}
