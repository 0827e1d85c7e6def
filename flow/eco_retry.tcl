# Retry of an ECO round's partial route, in a session of its own
# A detailed route stopped by DRT-1231 keeps its partial routing in the
# router's memory, and a retry in the same session started from exactly the
# violations at which the stopped route had left off and never cleared them
# (runs c19, t23c and c20). This session reads the round's database as the
# stopped session wrote it, with the stopped route's nets unrouted, and routes
# them afresh along the guides stored with it. A route that ends clean is
# filled and written as the round's result; otherwise the previous round's
# database stands.
source flow/setup.tcl

set input $::env(ECO_RETRY_DB)
set output $::env(ECO_RETRY_OUT)
set fallback $::env(ECO_RETRY_FALLBACK)
set tag $::env(ECO_RETRY_TAG)
read_db $input
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set drc_report $reports/${tag}_drc.rpt
file delete -force $drc_report
utl::teeFileBegin $reports/${tag}_route.txt
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
utl::teeFileEnd
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$failed || $violations > 0} {
  if {$failed} {
    puts "eco_retry: detailed_route stopped ($message)"
  } else {
    puts "eco_retry: detailed_route left $violations violations ($drc_report)"
  }
  puts "eco_retry: the previous round's database stands ($fallback)"
  file copy -force $fallback $output
  exit
}
puts "eco_retry: detailed route ended with 0 violations"

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $output
