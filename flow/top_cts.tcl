# Clock tree of tain_pwo
source flow/setup.tcl
source flow/report.tcl
source flow/clock_groups.tcl

read_db $out_dir/4_place.odb
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire models and layers
# The tree is routed on M4 to M7 like the top's long signals.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5

# Slice insertion
# The slice view's max_clock_tree_path and min_clock_tree_path arcs give the
# arrival at its registers after its clock pin. A view written with ideal
# clocks gives them a data path's delay, so such a view stops the stage.
set handle [open $slice_view_dir/pwo_slice_slow.lib]
set liberty [read $handle]
close $handle
foreach type {max min} {
  set pattern [string map [list TYPE $type] \
    {pin\("clk"\).*?TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $liberty -> slice_tree($type)]} {
    error "no ${type}_clock_tree_path on the slice clock pin"
  }
}
puts "pwo_slice clk tree (slow, rise): $slice_tree(min) to $slice_tree(max) ps"
if {$slice_tree(max) < 100 || $slice_tree(max) > 500} {
  error "slice insertion of $slice_tree(max) ps is not from a clock tree"
}

# Clock gates at the centre of their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {int($sum_x / $count) - [[$inst getMaster] getWidth] / 2}] \
    [expr {int($sum_y / $count) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# Clock sinks off the port
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {$master eq [[ord::get_db] findMaster pwo_slice]} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $slice_pins] slice pins, [llength $gate_pins] clock gates and\
  [llength $register_pins] registers taken off the port"

# Trunk and H-tree
# The port sits on the south edge under the channel between slices 1 and 2,
# which is also the centre of the four slice columns. A trunk runs up that
# channel to the spine's centre and an H-tree from there to a hub for each
# half, and from each hub to the middle of each column, whose buffer drives
# the south and the north slice's pins 43 um away. Six BUFx16f levels with a
# repeater every 90 um brought the slice pins to 299 to 323 ps (run t19),
# over the 280 ps that the budget allows. The trunk now has four BUFx24
# levels, port, centre, hub and column, on wires of twice the spacing, and
# delay ahead of the hubs brings the pins into their band.
proc place_buffer {name master x y input_net {status PLACED}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set left [expr {int($x * $dbu) - $width / 2}]
  $inst setLocation [expr {$origin + ($left - $origin) / $site * $site}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
set spine_y [expr {[[$block getDieArea] dy] / 2.0 / $dbu}]
set buffer BUFx24_ASAP7_75t_L
proc port_x {name} {
  global dbu
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
# One tree from a port's net to eight slice pins; returns its taps (the
# centre and the branches beside the hubs) as {net x} pairs
proc slice_htree {prefix source_net trunk_x pins} {
  global spine_y buffer dbu
  set column_x {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    lappend column_x [expr {round($x / double($dbu) * 10) / 10.0}]
  }
  set column_x [lsort -real -unique $column_x]
  if {[llength $column_x] != 4} {
    error "$prefix: slice pins stand in [llength $column_x] columns, not 4"
  }
  # The port's buffer and the centre are locked where they stand. Legalized
  # among the centre stage's cells, the centre moved 20 um east, so the west
  # hub's wire was 41 um longer than the east one's and slices 0, 1, 4 and 5
  # came 12 ps later than the rest. The hubs and columns stay movable, since
  # the ring tree's stand on the same sites.
  set net [place_buffer ${prefix}_trunk_0 $buffer $trunk_x 2.16 $source_net LOCKED]
  set taps {}
  foreach side {west east} first {0 2} row {0 1} {
    # Each half has a centre of its own. One centre for both hubs and both
    # branches took 53 ps at 51 ps of slew (run t23's tree stage).
    set centre [place_buffer ${prefix}_centre_$side $buffer $trunk_x [expr {$spine_y + 2.16 * $row}] $net LOCKED]
    lappend taps [list $centre $trunk_x]
    set hub_x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
    set hub [place_buffer ${prefix}_hub_$side $buffer $hub_x $spine_y $centre]
    # The register branches take a buffer of their own beside each hub, so
    # that both hubs drive their two columns alone.
    set branch [place_buffer ${prefix}_branch_$side $buffer $hub_x [expr {$spine_y + 2.16}] $centre]
    lappend taps [list $branch $hub_x]
    foreach column [list $first [expr {$first + 1}]] {
      set x [lindex $column_x $column]
      set column_net($column) [place_buffer ${prefix}_column_$column $buffer $x $spine_y $hub]
    }
  }
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    set column [lsearch -real $column_x [expr {round($x / double($dbu) * 10) / 10.0}]]
    $iterm connect $column_net($column)
  }
  return $taps
}
set trunk_x [port_x clk]
set taps [slice_htree clktree $clock_net $trunk_x $slice_pins]

# Ring clock
# The ring clock's port stands beside the core clock's, and its slice pins
# 4.6 um from theirs, so it gets the same trunk and H-tree. In shift mode one
# test clock drives both, and each slice's ring node trades handshakes with
# its core registers: with the tree builder's ring tree the ring clock
# reached slices 3 and 7 late, with 0.69 ns of slew at their pins, and flat
# shift hold missed by 78.8 ps at FF there (run t17).
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_slice_pins {}
set ring_register_pins {}
foreach iterm [$ring_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster pwo_slice]} {
    lappend ring_slice_pins $iterm
  } else {
    lappend ring_register_pins $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $ring_slice_pins] slice pins and [llength $ring_register_pins] other sinks taken off ring_clk"
set ring_taps [slice_htree ringtree $ring_net [port_x ring_clk] $ring_slice_pins]

# Register branches
# The top's free registers fall into three clusters along the spine, each
# with a root buffer at the centre of its bounding box, and the clock gates
# share a fourth. Each root takes the nearest tap of the H-tree (the centre
# or a branch beside a hub) through a repeater every 150 um of spaced wire.
# The tree builder then builds each cluster's tree and each gated branch from
# the listed nets, and the groups are balanced by delay below.
proc pin_box {iterms} {
  set box {inf inf -inf -inf}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}
proc root_branch {name iterms {tap_list ""}} {
  global taps spine_y dbu buffer
  if {$tap_list eq ""} {
    set tap_list $taps
  }
  lassign [pin_box $iterms] x0 y0 x1 y1
  set root_x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set root_y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set best ""
  foreach tap $tap_list {
    lassign $tap tap_net tap_x
    set length [expr {abs($root_x - $tap_x) + abs($root_y - $spine_y)}]
    if {$best eq "" || $length < $best_length} {
      set best $tap_net
      set best_x $tap_x
      set best_length $length
    }
  }
  set steps [expr {int($best_length / 150.0)}]
  set net $best
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set net [place_buffer ${name}_repeater_$step $buffer [expr {$best_x + ($root_x - $best_x) * $fraction}] \
      [expr {$spine_y + ($root_y - $spine_y) * $fraction}] $net]
  }
  set net [place_buffer $name $buffer $root_x $root_y $net]
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts: %s at (%.1f, %.1f) with %d sinks and %d repeaters from %s" $name $root_x $root_y \
    [llength $iterms] $steps [$best getName]]
  return $net
}
lassign [pin_box $register_pins] x0 - x1 -
set cluster_width [expr {($x1 - $x0) / 3.0}]
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] - x y
  lappend cluster([expr {min(2, int(($x - $x0) / $cluster_width))}]) $iterm
}
set tree_nets {}
foreach index {0 1 2} {
  if {[info exists cluster($index)]} {
    lappend tree_nets [[root_branch clktree_registers_$index $cluster($index)] getName]
  }
}
root_branch clktree_gates $gate_pins

# Far sinks of the clock gates
# Scan lockup latches at the next chain's head can stand 250 um from the gate
# whose registers they follow. The tree builder then clones the gate beside
# them on the gates' branch net, outside any balanced tree (the broadcast
# gates' clones clocked four lockups at 317 ps, their enables at -140 ps).
# Such sinks leave the gate's net here and get a leaf beside them after the
# tree is built.
set far_gate_sinks [dict create]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  # The tree builder finds no net by an escaped bus name
  $gated rename [string map {\\ "" [ _ ] ""} [$gated getName]]
  lappend tree_nets [$gated getName]
  lassign [[$gate findITerm GCLK] getAvgXY] - gate_x gate_y
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [$sink getAvgXY] - x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 100 * $dbu} {
      dict lappend far_gate_sinks $gated $sink
    }
  }
}
dict for {gated sinks} $far_gate_sinks {
  foreach sink $sinks {
    $sink disconnect
  }
  puts "cts: [llength $sinks] sinks of [$gated getName] over 100 um from their gate taken off"
}
if {[llength $ring_register_pins] > 0} {
  lappend tree_nets [[root_branch ringtree_registers $ring_register_pins $ring_taps] getName]
}
detailed_placement

# Trees of the listed nets
# The tree builder clones any clock gate that it may move, so the gates are
# held while it runs.
set gates [lmap iterm $gate_pins {$iterm getInst}]
foreach gate $gates {
  $gate setPlacementStatus LOCKED
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $buffer \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
leaves_to_sinks ring_clk

# Far gate sinks onto leaves of their own
set index 0
dict for {gated sinks} $far_gate_sinks {
  lassign [pin_box $sinks] x0 y0 x1 y1
  set net [place_buffer clktree_gate_leaf_$index BUFx6f_ASAP7_75t_L [expr {($x0 + $x1) / 2.0 / $dbu}] \
    [expr {($y0 + $y1) / 2.0 / $dbu}] $gated]
  foreach sink $sinks {
    $sink connect $net
  }
  incr index
}

# Far registers onto a nearer leaf of their own tree
# A register more than 25 um from its leaf would get a buffer of its own
# below the leaf. The per-slice reset copies stand by the slice pins, 43 um
# off the spine, and came out a level deeper and up to 544 ps late. Each one
# moves to the nearest leaf of the same root within 25 um, or gets a leaf of
# its own beside it, level with its old leaf.
proc register_tree {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clktree_registers_? [$inst getName]]} {
      return [$inst getName]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc drives_buffers {net} {
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[$load isInputSignal] && ![string match clkload* [$load_inst getName]]
        && [string match BUF* [[$load_inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# Only true leaves take moved registers. A branch net with a register on it
# counts as a leaf in clock_leaves, so a register could be moved back onto its
# own branch net. That is the likely reason why u_core_reset_sync.stage2_reg
# stayed on one in run t29, which read 63.98 ps of clock slew at TT at
# sign-off (t30).
set leaves {}
foreach leaf [clock_leaves] {
  lassign $leaf inst - x y
  set leaf_net [[$inst findITerm Y] getNet]
  if {[drives_buffers $leaf_net]} continue
  set root [register_tree $leaf_net]
  if {$root ne ""} {
    lappend leaves [list $inst $root $x $y]
  }
}
# A register on a branch net, one that also drives buffers, moves the same
# way however near it stands: u_core_reset_sync.stage2_reg stayed on such a
# net, beside ten leaf buffers and a 146 um wire to a far leaf, and sign-off
# read 60.14 ps of clock slew at TT on it against 60 ps (run t27).
set moved 0
set own_leaves 0
set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set root [register_tree $net]
  if {$root eq ""} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set branch [drives_buffers $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    if {!$branch && abs($x - $driver_x) + abs($y - $driver_y) <= 25 * $dbu} continue
    if {$branch} {
      incr branch_registers
    }
    set best ""
    set best_distance [expr {25 * $dbu}]
    foreach leaf $leaves {
      lassign $leaf leaf_buffer leaf_root leaf_x leaf_y
      if {$leaf_root ne $root} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {$best eq ""} {
      # Level with the driver's other loads if they are buffers, else with the driver
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$branch} {
        set parent $net
      }
      $iterm connect [place_buffer clktree_far_leaf_$own_leaves BUFx6f_ASAP7_75t_L [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $parent]
      incr own_leaves
    } else {
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
puts "cts: $moved far or branch-net registers moved to a nearer leaf, $own_leaves given a leaf of their own\
  ($branch_registers on branch nets)"

# The buffers placed through odb leave the estimator with stale nets, and
# insert_buffer then stops (EST-0104)
estimate_parasitics -placement
buffer_far_sinks 25 1
detailed_placement

# Long clock wires
# The tree leaves sinks far from a leaf buffer unbuffered: the ring-clock
# synchronizer read 240 ps of clock slew at TT against 60 ps (run t16).
repair_clock_nets
detailed_placement

# Propagated clocks from here on
# Clock wires are estimated as the trunk's routed wires, on M7. On M5's
# figures the trunk's 170 to 185 um hops read 210 and 262 ps, and the global
# route of the same tree 71 and 87 ps, so a tree balanced on M5 came out 90
# to 150 ps early at its free registers (run t21). Runs t21b and t22 took M7
# at twice the width, and the global route then read the slice pins about
# 17 ps later than the estimate.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -resistance 1.25311e-02 -capacitance 1.47030e-01
estimate_parasitics -placement

# Slice registers are estimated at the pin's arrival plus the view's tree
proc report_top_clock {} {
  global slice_tree
  report_clock_groups clk
  set low inf
  set high -inf
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pwo_slice" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%-16s pin %6.1f ps, registers about %6.1f to %6.1f ps" [get_full_name $pin] $arrival \
      [expr {$arrival + $slice_tree(min)}] [expr {$arrival + $slice_tree(max)}]]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "slice pins %.1f to %.1f ps, slice registers about %.1f to %.1f ps" $low $high \
    [expr {$low + $slice_tree(min)}] [expr {$high + $slice_tree(max)}]]
  return [expr {($low + $high) / 2.0}]
}

# Groups balanced by delay
# The slice pins aim at 270 ps, the middle of their band of 260 to 280 ps,
# and each group of top registers (a cluster of free ones or a clock gate's)
# at 520 ps, near the top of 450 to 530 ps. The slices' own trees end 238 to
# 291 ps after the pin, so the slices' registers come late in the flat tree,
# and top groups aimed at 490 ps stood 120 ps of skew from them (run t23).
# The root-port registers behind the slot gates aim 30 ps earlier. Their inputs' budgets start at the mean
# arrival, and a lead of up to 35 ps covers their input hold without buffers
# while it keeps them in the band (aimed 60 ps early, they gave about 102 ps
# of skew). Delay can only be added, so a group that comes out late stays.
proc group_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    set group [clock_group $net]
    if {$group eq "ring_clk"} continue
    if {$group eq "clk"} {
      set group [[[clock_root_buffer $net] getInst] getName]
    }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {group values} $arrivals {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $group [expr {$total / [llength $values]}]
  }
  return $means
}
# The named root buffer of a free register's tree
proc clock_root_buffer {net} {
  while {1} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match clktree_registers_? [$inst getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc add_delay {name input_iterm} {
  set net [$input_iterm getNet]
  lassign [$input_iterm getAvgXY] - x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $input_iterm disconnect
  set out [place_buffer $name BUFx4_ASAP7_75t_L [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
  $input_iterm connect $out
}
set slice_aim 270.0
set register_aim 520.0
set slot_lead 30.0
set delays 0
for {set round 0} {$round < 40} {incr round} {
  set short {}
  dict for {group mean} [group_arrivals] {
    set aim [expr {[string match *slot*_gate* $group] ? $register_aim - $slot_lead : $register_aim}]
    puts [format "cts: %-40s %7.1f ps, aim %7.1f ps" $group $mean $aim]
    if {$mean < $aim - 12} {
      lappend short $group
    }
  }
  set slices [report_top_clock]
  set slices_short [expr {$slices < $slice_aim - 10}]
  if {$slices_short} {
    foreach side {west east} {
      add_delay clktree_delay_$delays [[$block findInst clktree_hub_$side] findITerm A]
      incr delays
    }
  }
  if {[llength $short] == 0 && !$slices_short} break
  foreach group $short {
    set inst [$block findInst $group]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    add_delay clktree_delay_$delays [$inst findITerm $pin]
    incr delays
  }
  estimate_parasitics -placement
}
puts "cts: $delays delay buffers"

# Ring clock at the slice pins after the core clock
# In shift mode one test clock drives both clock ports, and each slice's ring
# node hands its requests to synchronizers on the core clock, so a ring clock
# that reached the slice pins early would cost hold there. Delay buffers at
# the ring port make up any shortfall (run t17 needed none: 361.4 ps against
# 351.0 ps).
# The two trees share no path below the ports, so in shift mode the derates
# of both count in full, and the slice, whose own check starts both clocks at
# its pins together, has no margin for them. Run t27 stopped here with the
# ring clock 6.4 ps ahead (allowed up to 12 ps); routed, it reached slices 1
# and 5 13 ps ahead at SS and 9 ps at FF, and flat fast shift hold missed by
# 1.0 ps on their ring node's cfg registers. The ring clock now stops 20 ps
# after the core clock on these estimates.
set ring_lag 20.0
proc slice_pin_mean {name} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pwo_slice" *] -filter "name == $name"]
  if {[llength $pins] != 8} {
    error "found [llength $pins] slice pins named $name, not 8"
  }
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
# Each delay buffer goes between the port and every pin that it drove
set ring_port [$block findBTerm ring_clk]
set port_box [[lindex [$ring_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + 2.16}]
set ring_delays 0
for {set round 0} {$round < 40} {incr round} {
  set core_mean [slice_pin_mean clk]
  set ring_mean [slice_pin_mean ring_clk]
  puts [format "cts: slice pins, clk %.1f ps, ring_clk %.1f ps" $core_mean $ring_mean]
  if {$ring_mean >= $core_mean + $ring_lag} break
  set port_net [$ring_port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set out [place_buffer clktree_ring_delay_$ring_delays BUFx4_ASAP7_75t_L $port_x $port_y $port_net]
  foreach iterm $loads {
    $iterm connect $out
  }
  incr ring_delays
  estimate_parasitics -placement
}
puts "cts: $ring_delays ring clock delay buffers"
detailed_placement
estimate_parasitics -placement

set ::tree_stage 1
source scripts/clock_insertion.tcl
utl::teeFileBegin $reports/5_cts_tree.txt
report_top_clock
dict for {group mean} [group_arrivals] {
  puts [format "%-40s mean %7.1f ps" $group $mean]
}
top_tree_levels $slice_tree(min) $slice_tree(max)
tree_longest_path
tree_gates
utl::teeFileEnd
check_tree_report $reports/5_cts_tree.txt {"slice pins" "top registers" "longest path" "clock gates"}
write_db $out_dir/5_cts_tree.odb

# Setup and hold repair at both corners
# The chains were stitched before the tree, so many shift hops cross between
# the register groups, whose skew the slot registers' early aim widens. Hold
# repair needed more than the default share of buffers (RSZ-0060 at 9,009),
# and the top's core has room for them.
# The allocator's bus registers take the larger hold margin of the flow SDC,
# so their loads get a branch of their own first (split_hold_loads in the
# common setup).
split_hold_loads bushold {u_allocator.bus?_*_reg/D}
# Setup repair keeps the port buffers (run t23d sign-off, electrical: 14
# root-port address inputs had lost theirs to buffer removal).
repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_buffer_removal
repair_hold -hold_margin 8 -allow_setup_violations -max_buffer_percent 60
# A hold chain between a root-port address input and the port buffer that
# also drives the home hash delays the hash by the whole chain (hold34951 on
# rp0_addr[35], in place from the global route on, 28 ps at SS on a path
# that sign-off read at -6.1 ps in run t27). The port buffer moves ahead of
# such a chain while a load's setup slack is under 50 ps and the others'
# hold allows it, here, at the global route and in the ECO.
if {[bypass_hold_buffers 8 50] > 0} {
  repair_design -max_wire_length 120
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Spaced clock trunks
# Every clock net that drives a buffer, a gate or a slice gets twice the
# spacing on M4 to M7, at the layers' own width, since the kit's width tables
# allow no wire between one and five times the minimum (the slice's route
# stalled on 48 nm trunks, run c16). The rule comes after repair, which can
# stop on such wires (ODB-0445).
create_ndr -name clock_wide -spacing {M4:M7 *2}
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
report_top_clock
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
write_db $out_dir/5_cts.odb
