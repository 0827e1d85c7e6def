# Turns the window RAM of a placed slice to R0 and expects check_floorplan.tcl to reject it
if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  puts "FAIL  FLOORPLAN_DB must name a placed pwo_slice database"
  exit 1
}
read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend windows $inst
  }
}
if {[llength $windows] != 1} {
  puts "FAIL  expected one fakeram_256x128, found [llength $windows]"
  exit 1
}
set window [lindex $windows 0]
$window setPlacementStatus PLACED
$window setOrient R0
$window setPlacementStatus FIRM

file mkdir build/tests
set flipped build/tests/flipped_window.odb
write_db $flipped

set status [catch {exec openroad -exit -no_init -no_splash -threads 4 -db $flipped scripts/check_floorplan.tcl} output]
if {!$status || ![regexp {FAIL  macro_orientation: \S+ is R0} $output]} {
  puts $output
  puts "FAIL  check_floorplan.tcl did not reject the flipped window RAM"
  exit 1
}
puts [lsearch -inline -regexp [split $output \n] {FAIL  macro_orientation}]
puts "PASS  check_floorplan.tcl rejects the flipped window RAM"
exit 0
