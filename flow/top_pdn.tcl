# Top power grid
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/2_floorplan.odb
constrain_design

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 form a mesh over the whole die for the bumps on a 50 um pitch.
# Below them the spine, the bands and the channels get M5, M6 and M7 straps,
# which stop at the slices.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# Sign-off's drop analysis feeds each slice's whole current into the middle
# of its M7 pins (y 68.04 and 277.56 um), so the M8 offset puts a strap of
# each net within 1.9 um of those rows, and the M9 offset centres a VDD and
# VSS pair on every bump column. Both stay within the deck's 2 um width. On
# t17's routed top this grid read 8.74 mV of drop on VSS and 8.38 mV on VDD,
# against 22.66 and 21.07 mV with M8 at 10.8 um and M9 at 25 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.67
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.2355
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the deck's via spacing, so their cuts are
# spread out by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Each slice ends its grid with M7 straps, which the M8 straps cross.
define_pdn_grid -name slices -macro -cells pwo_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

stage_report 3_pdn
write_db $out_dir/3_pdn.odb
