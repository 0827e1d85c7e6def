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
# as the free ones.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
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

# Tree
# Without a non-default rule, because repair_timing after the tree can stop
# on the rule's wires (ODB-0445).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none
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
  $iterm connect $feed
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$feed getName] -load_pins [list $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts "cts: $pin_name on clkbuf_sram_$index from [$feed getName]"
  incr index
}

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
utl::teeFileBegin $reports/5_cts_tree.txt
report_clock_groups clk
report_clock_skew -setup
report_clock_latency -include_internal_latency
utl::teeFileEnd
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

estimate_parasitics -placement
stage_report 5_cts
utl::teeFileBegin $reports/5_cts_clock.txt
report_clock_groups clk
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
write_db $out_dir/5_cts.odb
