# The tree stage's report check must reject a report without its level section (tclsh)
set ::tree_stage 1
source [file join [file dirname [info script]] ../../scripts/clock_insertion.tcl]

set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] tree_report_missing_section.txt]
set handle [open $file w]
puts $handle "longest path: 6 levels to u_writeback.raw_data_q\[475\]_reg/CLK at 292.4 ps"
puts $handle "clock gates: 15"
close $handle

if {[catch {check_tree_report $file {"slice sinks" "longest path" "clock gates"}} message]} {
  puts "PASS  tree report without its slice sinks line rejected: $message"
  exit 0
}
puts "FAIL  tree report without its slice sinks line was accepted"
exit 1
