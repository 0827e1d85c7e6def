# Moves one spine pin of a placed slice by 2 um and expects check_floorplan.tcl to reject it
if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  puts "FAIL  FLOORPLAN_DB must name a placed pwo_slice database"
  exit 1
}
read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set name {bus1_data[100]}
set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
  puts "FAIL  the slice has no port $name"
  exit 1
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.016}]
place_pin -pin_name $name -layer $layer -location [list $x [expr {[$box yMax] / double($dbu)}]] \
  -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] -force_to_die_boundary

file mkdir build/tests
set moved build/tests/moved_pin.odb
write_db $moved

set status [catch {exec openroad -exit -no_init -no_splash -threads 4 -db $moved scripts/check_floorplan.tcl} output]
set line [lsearch -inline -regexp [split $output \n] {^FAIL  pin_plan}]
if {!$status || ![string match {*bus1_data\[100\] on*} $line]} {
  puts $output
  puts "FAIL  check_floorplan.tcl did not reject the moved pin $name"
  exit 1
}
puts $line
puts "PASS  check_floorplan.tcl rejects $name moved by 2.016 um"
exit 0
