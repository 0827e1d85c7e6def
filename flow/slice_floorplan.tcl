# Home slice floorplan, drawn with the spine side north
source flow/setup.tcl
source flow/report.tcl

read_verilog $out_dir/1_synth.v
link_design pwo_slice
constrain_design
set block [ord::get_db_block]

source flow/scan_swap.tcl

# Outline
# The first synthesis gave 6,382 um2 of cells once scan-swapped and without
# its buffers, beside 4,751 um2 of SRAMs. At 54% that is a core of 20,617 um2,
# or about 169.9 x 121.4 um at 1.4:1. The die is kept to a 0.432 um grid in x
# and 2.16 um in y, so the core is 170.208 x 120.96 um (54.1%).
set dbu [$block getDbUnitsPerMicron]
set die_width 172.8
set die_height 123.12
set margin_x 1.296
set margin_y 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Macros
# Origins go on a 0.432 um grid in x and 2.16 um in y, where the M3, M5 and
# site grids meet and where M4 tracks line up with the rows, so that the
# SRAM pins sit on tracks in every copy of the slice.
proc snap {value step direction} {
  set units [expr {$value / $step}]
  set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [format %.3f [expr {$units * $step}]]
}
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}
set halo 2.0

# Data buffer in a column at the east edge, pins facing west
set data_x [snap [expr {$core_right - 33.25}] 0.432 down]
set data_y [snap $core_bottom 2.16 up]
foreach name [macros_of fakeram7_64x256] {
  place_macro -macro_name $name -location [list $data_x $data_y] -orientation R0
  set data_y [snap [expr {$data_y + 46.8 + $halo}] 2.16 up]
}

# Release window at the west edge, mirrored so that its pins face east
set window_x [snap $core_left 0.432 up]
set window_y [snap $core_bottom 2.16 up]
foreach name [macros_of fakeram_256x128] {
  place_macro -macro_name $name -location [list $window_x $window_y] -orientation MY
}

# Check bits beside the ECC logic, pins facing east toward it, with 30 um
# left for that logic between the register file and the data column
set ecc_width 30.0
set check_x [snap [expr {$data_x - $halo - $ecc_width - 8.36}] 0.432 down]
set check_y [snap $core_bottom 2.16 up]
foreach name [macros_of fakeregfile_64x64] {
  place_macro -macro_name $name -location [list $check_x $check_y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Soft keep-out in front of the data RAMs' pin edges
# Some 600 pins of each data RAM sit on M4 along its west edge. In run c8 the
# placer filled the space in front of them with logic, and the router left
# its hot spot there. A soft blockage keeps the global placer out of a strip
# beyond the halo, while buffers from later repair may still use it.
set pin_lane 6.0
foreach name [macros_of fakeram7_64x256] {
  set box [[$block findInst $name] getBBox]
  set lane_right [expr {[$box xMin] - int($halo * $dbu)}]
  set lane_left [expr {$lane_right - int($pin_lane * $dbu)}]
  set lane [odb::dbBlockage_create $block $lane_left [$box yMin] $lane_right [$box yMax]]
  $lane setSoft
  puts "floorplan: soft blockage [expr {$lane_left / double($dbu)}] to [expr {$lane_right / double($dbu)}] um in front of $name"
}

# Rows, taps and macro keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins from the fixed plan
# The clock pin has the size of the other M5 pins, since the top's router
# found no access point on a 48 nm x 400 nm one (DRT-0073, run t10).
source flow/slice_pins.tcl
place_slice_pins

# Synthesis buffers go, since repair_design sizes every net after placement
remove_buffers

stage_report 2_floorplan
write_db $out_dir/2_floorplan.odb
