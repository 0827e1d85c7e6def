# Placement of either level
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/3_pdn.odb
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Top wire model
# Long top nets end up on M4 to M7, the spine on M4 and M6, at about half the
# platform's averaged resistance. Estimating them as such keeps repair_design
# from buffering the spine for resistance it will not see.
if {$design eq "tain_pwo"} {
  set_wire_rc -signal -layers {M4 M5 M6 M7}
}

# Routing layers
# Slice signals stay on M1 to M6, top signals on M1 to M7.
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Density and modes
# At the top the routability mode counts the area under the slices as
# overflow, a quarter of all tiles, and never settles. The top's cells take
# 3% of its free area, so a low density spreads them instead.
if {$design eq "pwo_slice"} {
  set density 0.60
  # A trial placement may ask for another density
  if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
  }
  set modes {-timing_driven -routability_driven}
} else {
  set density 0.30
  set modes {-timing_driven}
}

# Pins
# The slice's pins come from its fixed plan at the floorplan. At the top a
# first placement without pins gives place_pins the cells to aim at, and pins
# stay off any stretch of edge that a macro touches.
set die [$block getDieArea]
if {$design eq "tain_pwo"} {
  global_placement -skip_io -density $density

  set excluded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {int(floor([$box xMin] / double($dbu))) - 1}]
    set right [expr {int(ceil([$box xMax] / double($dbu))) + 1}]
    if {[$box yMin] - [$die yMin] < 3 * $dbu} {
      lappend excluded -exclude bottom:$left-$right
    }
    if {[$die yMax] - [$box yMax] < 3 * $dbu} {
      lappend excluded -exclude top:$left-$right
    }
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 2 {*}$excluded
}

# Global placement
global_placement {*}$modes -density $density

# At the top the timing-driven passes keep their repair's buffers from an
# overflow of 0.4, when the cells still stand far apart. Placed, many sit a
# few microns from both ends of their net: eight of them, about 150 ps at
# SS, lay on the root-port address paths through the home hash (run t31),
# and setup repair, which keeps buffers for the port buffers' sake, never
# took them out. They go here, and repair_design below buffers the placed
# wires. Passes without kept buffers spread the slot registers, whose gated
# trees then came out 100 ps late.
# remove_buffers with no name strips every buffer, so it runs only on a list.
set kept_buffers [lmap cell [get_cells -quiet -filter "ref_name =~ BUF*" place*] {get_full_name $cell}]
if {$design eq "tain_pwo" && [llength $kept_buffers] > 0} {
  puts "place: [llength $kept_buffers] buffers of the timing-driven passes removed"
  remove_buffers {*}$kept_buffers
}

# Scan chains, tie cells, port buffers and electrical repair
source flow/scan_stitch.tcl
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
estimate_parasitics -placement
buffer_ports -inputs -outputs
# The root ports' slot registers take their hold delay on a branch of their
# own (split_hold_loads in the common setup).
if {$design eq "tain_pwo"} {
  split_hold_loads landing {u_port?.slot?_write*_reg/D}
}
repair_design

# Setup repair before legalization
# The buffer trees that repair_design builds for the reset, scan enable and
# bus valid fanouts are too slow for the port budgets until they are sized.
# At the top, setup repair keeps the port buffers, which its buffer removal
# took off 14 root-port address inputs in this stage, the tree stage and the
# global-route stage (run t23d sign-off, electrical).
repair_timing -setup {*}[expr {$design eq "tain_pwo" ? {-skip_buffer_removal} : {}}]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 4_place
write_db $out_dir/4_place.tmp.odb

# Congestion from a trial global route, which the checkpoint leaves out
utl::teeFileBegin $reports/4_place_congestion.txt
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
utl::teeFileEnd

# Picture of the placed layout, fine enough that single cells show
save_image -resolution [expr {min(0.24, [$die dx] / double($dbu) / 1600)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Misc/Instances/*} false} $reports/place.png

file rename -force $out_dir/4_place.tmp.odb $out_dir/4_place.odb
