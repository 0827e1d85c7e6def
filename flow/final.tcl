# Final database, extraction and reports of either level
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/6_clock.odb
set ::clock_tree_built 1
constrain_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets named like a port they don't carry
# A net keeps a port's name when the port moves to another net, as the top's
# scan_out[k] did once its chain ended on slice 4 (run t18). The netlist then
# joined both under the port's name, and sign-off's structure check found
# two drivers on each scan_out.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  $net rename "[$bterm getName]_chain"
  incr renamed
}
puts "final: $renamed nets renamed away from port names"

# Database, DEF and netlist before extraction
# extract_parasitics drops the router's patch wires from the database. Run
# c9's final database, written after it, lost them all: sign-off's router
# check found 12,824 M2 minimum-area misses and its deck 9,621 V1 enclosure
# misses, and 15 wires were missing from the GDS.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Extraction, read back at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# The port budgets start at the mean clock arrival, which the parasitics move
read_sdc $::env(SDC)

stage_report 6_final
utl::teeFileBegin $reports/6_final_checks.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
# OpenSTA holds no pin to the clock-path limit, so the register clock pins
# are listed by their own slew
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew]} {
    lappend slews [list $slew [get_full_name $pin]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  puts [format "clock pin slew %6.1f ps %s" {*}$entry]
}
utl::teeFileEnd

# Picture of the routed layout
set die [$block getDieArea]
save_image -resolution [expr {min(0.24, [$die dx] / double($dbu) / 1600)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/route.png
