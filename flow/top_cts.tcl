# Clock tree of tain_pwo
source flow/setup.tcl
source flow/report.tcl
source flow/clock_groups.tcl

read_db $out_dir/4_place.odb
constrain_design
set block [ord::get_db_block]

# Wire models and layers
# The tree is routed on M4 to M7 like the top's long signals.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5

# Slice insertion
# The tree builder takes each slice clock pin's insertion from the
# max_clock_tree_path arc of the slice Liberty. A view written with ideal
# clocks gives that arc a data path's delay, so such a view stops the stage.
set handle [open build/pwo_slice/pwo_slice_slow.lib]
set liberty [read $handle]
close $handle
if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $liberty -> slice_insertion]} {
  error "no max_clock_tree_path on the slice clock pin"
}
puts "pwo_slice clk max_clock_tree_path (slow, rise): $slice_insertion ps"
if {$slice_insertion < 100 || $slice_insertion > 500} {
  error "slice insertion of $slice_insertion ps is not from a clock tree"
}

# Tree
# The port sits on the south edge under the channel between slices 1 and 2,
# and the sinks spread 700 um along the spine, so the tree starts with a
# trunk up the channel to the centre of the sinks and branches from there.
# Stronger buffers with 100 um between them keep the depth down.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -distance_between_buffers 100 -sink_clustering_enable -balance_levels -apply_ndr none
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slice flops are estimated at the pin's arrival plus the view's insertion
proc report_top_clock {slice_insertion} {
  report_clock_groups clk
  set low inf
  set high -inf
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pwo_slice" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%-16s pin %6.1f ps, registers about %6.1f ps" [get_full_name $pin] $arrival \
      [expr {$arrival + $slice_insertion}]]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "slice pins %.1f to %.1f ps, slice registers about %.1f to %.1f ps" $low $high \
    [expr {$low + $slice_insertion}] [expr {$high + $slice_insertion}]]
}
utl::teeFileBegin $reports/5_cts_tree.txt
report_top_clock $slice_insertion
utl::teeFileEnd
write_db $out_dir/5_cts_tree.odb

# Setup and hold repair at both corners
repair_timing -setup -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin 8 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 5_cts
utl::teeFileBegin $reports/5_cts_clock.txt
report_top_clock $slice_insertion
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
write_db $out_dir/5_cts.odb
