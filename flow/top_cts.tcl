# Clock tree of tain_pwo
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/4_place.odb
constrain_design

# Wire models and layers
# The tree is routed on M4 to M7 like the top's long signals.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers {M4 M5 M6 M7}

# Slice insertion
# CTS takes each slice clock pin's insertion from the max_clock_tree_path
# arc of the slice Liberty. An abstract written with ideal clocks gives
# that arc a data path's delay (several ns), which would leave every other
# sink waiting for it, so such a view is flagged and the pins are balanced
# as plain sinks instead.
set handle [open build/pwo_slice/pwo_slice_slow.lib]
set liberty [read $handle]
close $handle
regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $liberty -> slice_insertion
puts "pwo_slice clk max_clock_tree_path (slow, rise): $slice_insertion ps"
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == pwo_slice" *] -filter "name == clk"]
set insertion_args {}
if {$slice_insertion < 0 || $slice_insertion > 590} {
  puts "Warning: slice insertion outside 0 to 590 ps, so the slice clock pins are balanced as plain sinks"
  set insertion_args -no_insertion_delay
}

# Tree
# The top's sinks spread 460 um along the spine, and with BUFx4 the H-tree
# needed seven to eight levels before the clock gates added their own.
# Stronger tree buffers with 100 um between them cut the depth.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -distance_between_buffers 100 -sink_clustering_enable -repair_clock_nets {*}$insertion_args
set_propagated_clock [all_clocks]

# Legal placement
detailed_placement
check_placement -verbose

# Insertion and skew
estimate_parasitics -placement
stage_report 5_cts
utl::teeFileBegin $reports/5_cts_clock.txt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clock clk -digits 1
report_cts
foreach pin $slice_clock_pins {
  puts [format "%-12s arrival %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
utl::teeFileEnd

write_db $out_dir/5_cts.odb
