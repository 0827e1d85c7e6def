# Clock tree of the slice
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/4_place.odb
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um, M5 has 19.
proc clock_wires {} {
  set_wire_rc -clock -layer M5
}
clock_wires

# Root clock gate beside the clock pin
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set gate [$block findInst u_root_gate.u_icg]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gate_y [expr {[[$block getCoreArea] yMax] - int(4 * 0.27 * $dbu)}]
$gate setLocation [expr {$gate_x - [[$gate getMaster] getWidth] / 2}] $gate_y
$gate setPlacementStatus PLACED

# SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers. We take their pins off now and hang them on the
# nearest register leaf afterwards.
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
  -sink_clustering_enable -apply_ndr none

# Root net of a clock net, through buffers and inverters
proc clock_source {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
    set driver [$net getFirstOutput]
  }
  return [$net getName]
}

# SRAM clock pins onto the register tree
# Each pin joins the leaf net, from the same root, whose buffer is nearest.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match clkbuf* [[$driver getInst] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers == 0} continue
  lappend leaves [list $net [clock_source $net] {*}[[$driver getInst] getLocation]]
}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root]
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
clock_wires
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency

# Setup and hold repair at both corners
# The root gate's enable misses by over 500 ps against the port budget, which
# no repair can recover, so setup repair gets a bounded number of iterations.
# The hold margin covers flat timing, which read 4 to 6 ps worse than the
# block alone.
repair_timing -setup -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin 8 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 5_cts
utl::teeFileBegin $reports/5_cts_clock.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
write_db $out_dir/5_cts.odb
