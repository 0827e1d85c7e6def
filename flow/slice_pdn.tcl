# Home slice power grid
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
# M7 straps are the slice's supply pins. The top reaches them from M8.
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 straps at half the stock pitch. At 5.4 um the narrow register
# file got one pair of M5 straps, and its 3 mW dropped 1% of the supply.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# Two more pairs over the register file's column, 2.7 um either side of the
# regular pair. The offset follows the register file's place in the floorplan.
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 96.5 -number_of_straps 2
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
# Default V6 arrays break the via spacing rule of the deck, so the cuts are
# spread out by hand.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins run east to west on M4 and take vias from the M5 straps
# that cross them.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# Register file
# Its two clock pins make it the largest load of the four SRAMs, and on the
# core grid it dropped 0.699% of the supply (run c9). Straps of 0.216 um take
# the kit's bar vias onto its M4 pins, where two 24 nm cuts carried most of
# the drop. The generated bar via fills the whole 96 nm pin on M4, and the
# register file's view has no layout of its own, so that landing stood alone
# in the GDS: an M4 shape 96 nm tall, an even multiple of the 24 nm minimum,
# which the deck's M4.W.3 rejects (run t18, 434 markers). One row of bar cuts
# is kept, and after pdngen its M4 landing is cut to 72 nm, three times the
# minimum, still inside the pin.
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5} -max_rows 1
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# M4 landing of the register file's bar vias: 72 nm tall (an enclosure of
# 24 nm above and below the 24 nm cut), every other shape of the via as
# generated. The check counts the vias and the landings it leaves.
proc trim_bar_landings {} {
  set block [ord::get_db_block]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set trimmed 0
  foreach via [$block getVias] {
    if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} continue
    set params [$via getViaParams]
    if {[$params getXCutSize] != 216 || [$params getYBottomEnclosure] != 36} continue
    $params setYBottomEnclosure 24
    $via setViaParams $params
    incr trimmed
  }
  if {$trimmed == 0} {
    error "trim_bar_landings: no bar via onto the register file's M4 pins"
  }
  foreach via [$block getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $m4} continue
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height % 48 == 0} {
        error "trim_bar_landings: via [$via getName] lands on M4 [expr {$height / 1000.0}] um tall"
      }
    }
  }
  puts "trim_bar_landings: $trimmed via definitions trimmed to a 72 nm M4 landing"
}
trim_bar_landings
check_power_grid -net VDD
check_power_grid -net VSS

stage_report 3_pdn
write_db $out_dir/3_pdn.odb
