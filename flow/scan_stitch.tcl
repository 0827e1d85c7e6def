# Scan chain stitching by location, after global placement
# Chain k starts at scan_in[k] on the west end of the spine-side edge and ends
# at scan_out[k] on the east end. Flops of the main clock tree are cut into
# eight bands from north to south and snake west to east within each band.
# Flops on other trees (the ring) open a chain, followed by a lockup latch.
set block [ord::get_db_block]
set chains 8

# Clock tree of a flop: the port its clock pin traces back to through
# buffers, inverters and clock gates
proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} {
    return $root_of_net($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  set root_of_net($net) $root
  return $root
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Lockup latch after the last flop of one clock tree, on that flop's clock
# It stands at the capturing end. Its Q side has only the low phase, so the
# long wire of a hop between slices must be on its D side.
proc lockup_latch {name from_net clock_net x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation [expr {int($x)}] [expr {int($y)}]
  $latch setPlacementStatus PLACED
  return $out
}

# Flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $root $inst
  }
}
set main ""
dict for {root members} $flops {
  puts "scan: [llength $members] flops on clock $root"
  if {$main eq "" || [llength $members] > [llength [dict get $flops $main]]} {
    set main $root
  }
}
set total 0
dict for {root members} $flops {
  incr total [llength $members]
}

# Chain lengths, balanced within one flop
for {set k 0} {$k < $chains} {incr k} {
  set length($k) [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
  set head($k) {}
}

# Flops of other trees open the last chains, ordered west to east
set k [expr {$chains - 1}]
dict for {root members} $flops {
  if {$root eq $main} continue
  set sorted [lsort -integer -index 1 [lmap inst $members {list $inst {*}[location $inst]}]]
  foreach entry $sorted {
    while {[llength $head($k)] >= $length($k)} {
      incr k -1
    }
    lappend head($k) [lindex $entry 0]
  }
}

# A chain's run of other-tree flops ends in a lockup latch, so it must not end
# on the first stage of a synchronizer either: sign-off's crossings check
# found the top's u_ring_reset_sync.stage1_reg feeding scan_lockup_7 (run
# t15). The last flop of the run that is no first stage takes its end.
for {set k 0} {$k < $chains} {incr k} {
  set last [expr {[llength $head($k)] - 1}]
  if {$last < 0 || ![regexp {stage1} [[lindex $head($k) $last] getName]]} continue
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {stage1} [[lindex $head($k) $index] getName]]} break
  }
  if {$index >= 0} {
    set inst [lindex $head($k) $index]
    set head($k) [concat [lreplace $head($k) $index $index] [list $inst]]
  }
}

# Main flops in bands from north to south. Within a band the flops of one
# clock gate come together, each gate's share snaking west to east in
# columns of 24 flops. Neighbours in a chain then share a branch of the
# tree, since a shift hop across two gated branches misses hold by up to
# 35 ps at the fast corner.
set sorted [lsort -integer -decreasing -index 2 \
  [lmap inst [dict get $flops $main] {list $inst {*}[location $inst]}]]
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set count [expr {$length($k) - [llength $head($k)]}]
  set band [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $count - 1}]]]
  incr start $count
  set by_clock [dict create]
  foreach entry $band {
    dict lappend by_clock [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set body($k) {}
  set column 24
  dict for {clock_net members} $by_clock {
    for {set first 0} {$first < [llength $members]} {incr first $column} {
      set group [lrange $members $first [expr {$first + $column - 1}]]
      set order [expr {($first / $column) % 2 ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer $order -index 2 $group] {
        lappend body($k) [lindex $entry 0]
      }
    }
  }

  # A chain must not end on the first stage of a synchronizer, nor on a flop
  # that already drives a port
  set last [expr {[llength $body($k)] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $body($k) $index]
    set net [[$inst findITerm QN] getNet]
    if {![regexp {stage1} [$inst getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      break
    }
  }
  if {$index >= 0} {
    set body($k) [concat [lreplace $body($k) $index $index] [list $inst]]
  }
}

# Connections
set latches 0
for {set k 0} {$k < $chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst [concat $head($k) $body($k)] {
    if {$previous ne "" && [lsearch -exact $head($k) $previous] >= 0 && [lsearch -exact $body($k) $inst] >= 0} {
      lassign [location $inst] x y
      set net [lockup_latch scan_lockup_$k $net [[$previous findITerm CLK] getNet] $x $y]
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] [$inst getName]_qn]
    set previous $inst
  }
  set tail($k) $net
  set tail_clock($k) [[$previous findITerm CLK] getNet]
}

# Chain ends
# The tie, and any buffer from it, that held a scan output low in the RTL is
# removed once nothing else uses it.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded $input
    }
  }
}

# A net that the port leaves but that still has loads gives up the port's
# name, which the netlist would otherwise join to the port.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    drop_unloaded $old
  }
  set old [[ord::get_db_block] findNet $name]
  if {$old ne "NULL" && $old ne $net} {
    $old rename "${name}_chain"
  }
}

# At the top each chain runs on through chain k of every slice, with a
# lockup latch wherever the clock tree changes. The slices follow a snake:
# the south row west to east, then the north row east to west (slices 0, 1,
# 2, 3, 7, 6, 5, 4), so that every hop joins neighbours. In the order 0 to 7
# the hop from slice 3 to slice 4 crossed the die (720 um), and its lockup
# latches led functional setup at -227.8 ps (run t17).
set slices {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pwo_slice"} {
    lassign [location $inst] x y
    lappend slices [list $inst [expr {$y < $die_middle ? $x : 2 * [[$block getDieArea] xMax] - $x}]]
  }
}
set slices [lmap entry [lsort -integer -index 1 $slices] {lindex $entry 0}]
puts "scan: slice order [lmap slice $slices {$slice getName}]"
for {set k 0} {$k < $chains} {incr k} {
  set net $tail($k)
  set clock $tail_clock($k)
  foreach slice $slices {
    set slice_in [$slice findITerm "scan_in\[$k\]"]
    lassign [$slice_in getAvgXY] found x y
    set net [lockup_latch scan_lockup_[$slice getName]_$k $net $clock $x $y]
    incr latches
    $slice_in disconnect
    $slice_in connect $net
    set slice_out [$slice findITerm "scan_out\[$k\]"]
    set net [output_net $slice_out [$slice getName]_scan_out_$k]
    set clock [[$slice findITerm clk] getNet]
  }
  drive_port "scan_out\[$k\]" $net
}

puts "scan: $total flops in $chains chains of [expr {$total / $chains}] to\
  [expr {($total + $chains - 1) / $chains}], $latches lockup latches"
