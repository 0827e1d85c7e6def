# Clock tree of the slice
source flow/setup.tcl
source flow/report.tcl
source flow/clock_groups.tcl

read_db $out_dir/4_place.odb
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# Clock gates at the centre of their registers
# Every gate hangs on the port's clock one level down, so a gate in the
# middle of its own registers gives the gated branches about the same depth
# as the free ones. Each gate is sized up from the wrapper's ICGx1 to an
# ICGx3 of the same pins, which drives its tree's root buffer 11 ps sooner
# at the latest sink.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {int($sum_x / $count) - [$master getWidth] / 2}] \
    [expr {int($sum_y / $count) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers. We take their pins off now and give each its own
# leaf buffer afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Roots among the gates
# The tree builder put an H-tree of three levels and up to five delay
# buffers ahead of the gates on the clock pin, which clocked them at 122 to
# 221 ps and the sinks at 273 to 329 ps after the pin (run c15, before).
# Instead the pin drives one BUFx24 among the gates of each half, and each
# drives its gates alike; the half with the free registers also drives
# their root. The builder grows a tree below each gate and that root. One
# root at the pin left the write-back gates 100 um south at 104 ps with a
# slow edge, and one at the centre of all gates missed the ceiling by 16 ps.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend free_pins $iterm
  }
  $iterm disconnect
}
proc pin_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

set half_y [expr {[[$block getDieArea] yCenter] / double($dbu)}]
set halves [dict create north {} south {}]
foreach iterm $gate_pins {
  lassign [$iterm getAvgXY] - x y
  dict lappend halves [expr {$y / double($dbu) >= $half_y ? "north" : "south"}] $iterm
}
set free_centre [pin_centre $free_pins]
dict lappend halves [expr {[lindex $free_centre 1] >= $half_y ? "north" : "south"}] free
dict for {half members} $halves {
  set gates [lsearch -all -inline -not $members free]
  set centre [pin_centre [expr {[llength $gates] ? $gates : $free_pins}]]
  set root_net [clock_buffer clkroot_$half BUFx24_ASAP7_75t_SL {*}$centre $clock_net]
  foreach iterm $gates {
    $iterm connect $root_net
  }
  if {"free" in $members} {
    set free_net [clock_buffer clkroot_free BUFx16f_ASAP7_75t_L {*}$free_centre $root_net]
    foreach iterm $free_pins {
      $iterm connect $free_net
    }
  }
  puts "cts: [llength $gates] clock gates on clkroot_$half"
}

# Trees below the roots
# The builder finds no net by an escaped bus name, so the gated nets are
# renamed first. Larger leaf clusters keep each 707-flop queue entry to
# three levels below its gate. The tree is built without a non-default rule,
# because repair_timing after the tree can stop on the rule's wires
# (ODB-0445); the rule is assigned once the stage's repair is done.
set tree_nets [list [$free_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach iterm $gate_pins {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  $gated rename [string map {\\ "" [ _ ] ""} [$gated getName]]
  lappend tree_nets [$gated getName]
}
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -balance_levels -apply_ndr none
leaves_to_sinks ring_clk

# SRAM clock pins onto the register tree
# Each pin gets a leaf buffer of its own on the net that feeds the nearest
# register leaf of the same root, so it sits at the registers' depth.
set leaves [clock_leaves]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    $iterm connect [$block findNet $root]
    puts "cts: $pin_name on $root, no register leaf found"
    continue
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect [clock_buffer clkbuf_sram_$index BUFx16f_ASAP7_75t_SL [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $feed]
  puts "cts: $pin_name on clkbuf_sram_$index from [$feed getName]"
  incr index
}

# Far sinks onto the nearest leaf of their own tree
# A register more than 25 um from its leaf buffer would get a buffer of its
# own below the leaf, a level deeper than the rest (49 such buffers set the
# slice's latest sinks 25 ps late). It moves to the nearest leaf of the same
# root instead, if one stands within 25 um and drives fewer than the
# Liberty fanout limit of 32 pins, and otherwise gets a leaf of its own
# beside it, fed from its old leaf's input. Without the cap, moved sinks
# took 15 leaves of 30-sink clusters to 33 to 37 pins (run c19c sign-off,
# electrical fanout).
set max_leaf_fanout 32
proc leaf_fanout {buffer} {
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# Distances count from the leaf's output pin, as buffer_far_sinks below
# counts them. Counted from the buffer's origin, five sinks joined a leaf
# under 25 um away that stood over 25 um from its pin, and buffer_far_sinks
# then gave them a buffer a level below that leaf: the slice's five latest
# sinks, 290.6 to 302.6 ps at the tree stage against 283.3 ps for the rest
# (run c26a).
set leaves {}
foreach leaf [clock_leaves] {
  lassign $leaf buffer leaf_root
  lassign [[$buffer findITerm Y] getAvgXY] - leaf_x leaf_y
  lappend leaves [list $buffer $leaf_root $leaf_x $leaf_y]
}
set fanouts [dict create]
foreach leaf $leaves {
  set buffer [lindex $leaf 0]
  dict set fanouts [$buffer getName] [leaf_fanout $buffer]
}
set moved 0
set own_leaves 0
set full_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set root [clock_source $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 25 * $dbu} continue
    set best ""
    set best_distance [expr {25 * $dbu}]
    foreach leaf $leaves {
      lassign $leaf buffer leaf_root leaf_x leaf_y
      if {$leaf_root ne $root} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance && [dict get $fanouts [$buffer getName]] >= $max_leaf_fanout} {
        incr full_leaves
        continue
      }
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    set old_leaf [[$driver getInst] getName]
    if {[dict exists $fanouts $old_leaf]} {
      dict incr fanouts $old_leaf -1
    }
    if {$best ne ""} {
      dict incr fanouts [$best getName]
    }
    if {$best eq ""} {
      set parent [[[$driver getInst] findITerm A] getNet]
      $iterm connect [clock_buffer clkbuf_far_leaf_$own_leaves BUFx6f_ASAP7_75t_L [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $parent]
      incr own_leaves
    } else {
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
puts "cts: $moved far sinks moved to a nearer leaf of their tree, $own_leaves given a leaf of their own,\
  $full_leaves nearer leaves passed over at $max_leaf_fanout pins"
# No leaf may end over the limit
set over 0
foreach leaf [clock_leaves] {
  if {[leaf_fanout [lindex $leaf 0]] > $max_leaf_fanout} {
    puts "cts: [[lindex $leaf 0] getName] drives [leaf_fanout [lindex $leaf 0]] pins"
    incr over
  }
}
puts "cts: $over register leaves over $max_leaf_fanout pins"

# The buffers placed through odb leave the estimator with stale nets, and
# insert_buffer then stops (EST-0104)
estimate_parasitics -placement
buffer_far_sinks 25
detailed_placement

# Long clock wires
# The tree leaves sinks far from a leaf buffer unbuffered, such as a lockup
# latch on a ring-clock leaf, whose clock pin read 85.9 ps of slew at TT
# against 60 ps (run c9 sign-off).
repair_clock_nets
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::tree_stage 1
source scripts/clock_insertion.tcl

# Groups balanced by delay
# Each gate's registers and the free registers form a group, and their
# trees differ by up to a level. A group whose mean arrival lies more than
# 14 ps before the latest group's gets a BUFx2 ahead of its gate or root, one
# a round. A BUFx2 adds 24 to 30 ps, so a group nearer than half of that
# stays: at 10 ps, run c26a's second try gave the root gate's group a second
# buffer and its SRAM clock pins came 17 ps after the latest register.
proc group_means {} {
  set arrivals [dict create]
  foreach pin [clock_sinks clk] {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      dict lappend arrivals [clock_group [[sta::sta_to_db_pin $pin] getNet]] $arrival
    }
  }
  set means [dict create]
  dict for {group values} $arrivals {
    dict set means $group [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
# The target is fixed at the latest group's first mean. A target that
# followed the latest group crept up by about 12 ps a round, because the
# BUFx4 delay buffers loaded the root more than the gates they stood for.
set target [tcl::mathfunc::max {*}[dict values [group_means]]]
set delays 0
for {set round 0} {$round < 8} {incr round} {
  set means [group_means]
  set short {}
  dict for {group mean} $means {
    if {$mean < $target - 14} {
      lappend short $group
    }
  }
  puts [format "cts: round %d, target %.1f ps, latest group mean %.1f ps, %d groups short" $round $target \
    [tcl::mathfunc::max {*}[dict values $means]] [llength $short]]
  if {![llength $short]} break
  foreach group $short {
    if {$group eq "clk"} {
      set input [[$block findInst clkroot_free] findITerm A]
    } else {
      set input [[$block findInst $group] findITerm CLK]
    }
    set net [$input getNet]
    lassign [$input getAvgXY] - x y
    $input disconnect
    $input connect [clock_buffer clkdelay_$delays BUFx2_ASAP7_75t_L [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $net]
    incr delays
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $delays delay buffers"

# Early leaves
# Group means hide single leaves that come well ahead of the rest: a far
# sink's own leaf (a BUFx6f with one load) and lightly loaded leaves of the
# builder's trees. In run c26a's tree stages they set the slice's earliest
# sinks (core_rst_n_reg at 212.1 to 225.5 ps, write-back raw leaves at 232.4
# to 238.4 ps, against 283 to 300 ps for the latest), and the flat tree's
# skew counts every slice sink. A leaf whose earliest sink lies more than 45
# ps before the latest sink gets a BUFx2 ahead of it (24 to 30 ps at SS), if
# its own latest sink then stays 2 ps before the latest; two rounds.
set index 0
for {set round 0} {$round < 2} {incr round} {
  set sink_arrival [dict create]
  foreach pin [clock_sinks clk] {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      dict set sink_arrival [sta::sta_to_db_pin $pin] $arrival
    }
  }
  set latest_sink [tcl::mathfunc::max {*}[dict values $sink_arrival]]
  set early_floor [expr {$latest_sink - 45}]
  set early_leaves {}
  foreach leaf [clock_leaves] {
    set buffer [lindex $leaf 0]
    set earliest ""
    set latest ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![dict exists $sink_arrival $iterm]} continue
      set arrival [dict get $sink_arrival $iterm]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    if {$earliest ne "" && $earliest < $early_floor && $latest + 32 < $latest_sink} {
      lappend early_leaves [list $buffer $earliest]
    }
  }
  puts [format "cts: early leaves, round %d: latest sink %.1f ps, %d leaves with a sink before %.1f ps" \
    $round $latest_sink [llength $early_leaves] $early_floor]
  if {![llength $early_leaves]} break
  foreach item $early_leaves {
    lassign $item buffer earliest
    set input [$buffer findITerm A]
    set net [$input getNet]
    lassign [$input getAvgXY] - x y
    $input disconnect
    $input connect [clock_buffer clkdelay_leaf_$index BUFx2_ASAP7_75t_L [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $net]
    puts [format "cts: %s earliest sink %.1f ps, delayed" [$buffer getName] $earliest]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $index early leaves delayed"

utl::teeFileBegin $reports/5_cts_tree.txt
report_clock_groups clk
slice_tree_levels
tree_longest_path
tree_gates
report_clock_skew -setup
utl::teeFileEnd
check_tree_report $reports/5_cts_tree.txt {"slice sinks" "longest path" "clock gates"}
write_db $out_dir/5_cts_tree.odb

# Setup and hold repair at both corners
# The hold margin covers flat timing, which read 4 to 6 ps worse than the
# block alone.
# The setup margin of 15 ps covers what routing costs the root clock gate's
# enable, which starts from a spine input and ends at a gate clocked well
# ahead of the registers: -18.7 ps at SS after the ECO of run c10, from
# bus1_valid through five gates.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300
repair_hold -hold_margin 8 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose

# Spaced clock trunks
# Every clock net that drives a buffer, a gate or an SRAM gets twice the
# spacing on M4 to M6, at the layers' own width. Twice the width asked for
# 48 nm wires, which the width tables of M4 and M5 do not allow (24 nm, or
# 120 nm and wider), and run c16's route stalled near 400 violations on
# them. The rule comes after repair, which can stop on such wires (ODB-0445).
create_ndr -name clock_wide -spacing {M4:M6 *2}
set rule [$block findNonDefaultRule clock_wide]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]])} {
      $net setNonDefaultRule $rule
      incr trunks
      break
    }
  }
}
puts "cts: $trunks clock trunk nets on clock_wide"

estimate_parasitics -placement
stage_report 5_cts
utl::teeFileBegin $reports/5_cts_clock.txt
report_clock_groups clk
slice_tree_levels
tree_gates
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
write_db $out_dir/5_cts.odb
