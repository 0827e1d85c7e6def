# Top floorplan: two rows of four slices around the spine
source flow/setup.tcl
source flow/report.tcl

read_verilog $out_dir/1_synth.v
link_design tain_pwo
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_swap.tcl

# Outline
# Slices are 172.8 x 123.12 um. West to east: 40.176 um for the root-port
# registers, four slices with channels of 11.664 um, and 4.32 um at the east
# edge. South to north: a band of 5.4 um of rows inside a 1.08 um margin, a
# row of slices, the spine of 86.4 um, the mirrored row and the second band.
# Every origin stays on the 0.432 x 2.16 um grid of the slice.
set slice_master [[ord::get_db] findMaster pwo_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set west 40.176
set channel 11.664
set east 4.32
set band 6.48
set spine 86.4
set die_width [expr {$west + 4 * $slice_width + 3 * $channel + $east}]
set die_height [expr {2 * $band + 2 * $slice_height + $spine}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.296 1.08 [expr {$die_width - 1.296}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# Slices
# Slices 0 to 3 form the south row from west to east. Slices 4 to 7 form the
# north row in the same order, mirrored about the x axis so that their spine
# side faces south. Ring and scan then run west to east in both rows.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pwo_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set index 0
foreach entry [lsort -dictionary -index 0 $slices] {
  set column [expr {$index % 4}]
  set x [expr {$west + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    set y $band
    set orientation R0
  } else {
    set y [expr {$band + $slice_height + $spine}]
    set orientation MX
  }
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation
  [lindex $entry 1] setPlacementStatus FIRM
  set slice_left($index) $x
  incr index
}

# Broadcast stage at the spine's centre
# The placer sees no cost in leaving the stage anywhere between the west bus
# registers and slice 1, since their nets already reach there. We hold it in
# a 40 um column of the spine over the channel between slices 1 and 2, so
# that each leg of the far slices' broadcast is about 300 um.
set centre [expr {$slice_left(2) - $channel / 2}]
set spine_bottom [expr {$band + $slice_height}]
set stage_region [odb::dbRegion_create $block broadcast_stage]
$stage_region setRegionType INCLUSIVE
odb::dbBox_create $stage_region [expr {round(($centre - 20) * $dbu)}] [expr {round(($spine_bottom + 2.16) * $dbu)}] \
  [expr {round(($centre + 20) * $dbu)}] [expr {round(($spine_bottom + $spine - 2.16) * $dbu)}]
set stage_group [odb::dbGroup_create $stage_region broadcast_stage]
set stage_cells 0
foreach inst [$block getInsts] {
  if {[string match u_broadcast.* [$inst getName]]} {
    $stage_group addInst $inst
    incr stage_cells
  }
}
if {$stage_cells < 1000} {
  error "floorplan: only $stage_cells broadcast stage cells found"
}
puts "floorplan: $stage_cells broadcast stage cells held at x [format %.1f $centre] um"

# Rows and taps
cut_rows -halo_width_x 1.0 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.08

# Pins
# The clock enters from the south up the channel between slices 1 and 2,
# with the resets, the ring clock and scan enable beside it. The pin is one
# M5 track wide: at 48 nm, twice the minimum, sign-off's deck flagged it
# under M5.W.3 (runs t15 and t16).
set trunk [expr {$slice_left(2) - $channel / 2}]
place_pin -pin_name clk -layer M5 -location [list $trunk 0] -pin_size {0.024 0.4} -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {round($trunk) - 5}]-[expr {round($trunk) + 5}] \
  -pin_names [ports_like rst_n ring_clk ring_rst_n scan_en]

# Root ports on the west edge, the ring from west to east
# The scan chains end in slice 4 at the west end of the north row, so
# scan_out joins scan_in on the west edge. On the east edge the last hop
# crossed the die and missed functional output setup by 149.8 ps (run t18).
set_io_pin_constraint -region left:* -pin_names [ports_like rp0_* rp1_*]
set_io_pin_constraint -region left:* -pin_names [ports_like ring_in* scan_in* scan_out*]
set_io_pin_constraint -region right:* -pin_names [ports_like ring_out*]

# Each LLC link on the outer edge beside its slice
for {set k 0} {$k < 8} {incr k} {
  set left [expr {round($slice_left($k)) + 2}]
  set right [expr {round($slice_left($k) + $slice_width) - 2}]
  set edge [expr {$k < 4 ? "bottom" : "top"}]
  set_io_pin_constraint -region $edge:$left-$right -pin_names [ports_like llc${k}_*]
}

# Synthesis buffers go, since repair_design sizes every net after placement
remove_buffers

stage_report 2_floorplan
write_db $out_dir/2_floorplan.odb
