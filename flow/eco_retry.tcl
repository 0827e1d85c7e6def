# Retry of an ECO round's partial route, in a session of its own
# A detailed route stopped by DRT-1231 keeps its partial routing in the
# router's memory, and a retry in the same session started from exactly the
# violations at which the stopped route had left off and never cleared them
# (runs c19, t23c and c20). This session reads the round's database as the
# stopped session wrote it, with the stopped route's nets unrouted, and routes
# them afresh along the guides stored with it. A route that ends clean is
# filled and written as the round's result.
# A retry can stop on DRT-1231 in turn, at another untouched cell: run t28's
# stopped in its third pass at u_broadcast.bus1_write[482]_reg/D. The wires
# of that cell's nets then go as well, the database is written, and the next
# retry runs in a session of its own, up to four retries in all
# (ECO_RETRY_ATTEMPT counts them). Only when they are spent, or a route ends
# with violations, does the previous round's database stand; the log then
# says so, and reports/6_eco_fallback.txt keeps the reason for the stage's
# record.
source flow/setup.tcl
source flow/eco_procs.tcl

set input $::env(ECO_RETRY_DB)
set output $::env(ECO_RETRY_OUT)
set fallback $::env(ECO_RETRY_FALLBACK)
set tag $::env(ECO_RETRY_TAG)
set attempt [expr {[info exists ::env(ECO_RETRY_ATTEMPT)] ? $::env(ECO_RETRY_ATTEMPT) : 1}]
set attempts 4
read_db $input
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set name [expr {$attempt == 1 ? $tag : "${tag}$attempt"}]
set drc_report $reports/${name}_drc.rpt
file delete -force $drc_report
utl::teeFileBegin $reports/${name}_route.txt
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
utl::teeFileEnd
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$failed && $attempt < $attempts} {
  set instances [unreachable_instances $reports/${name}_route.txt]
  if {[llength $instances]} {
    set removed [destroy_instance_wires $instances]
    set next_db [regsub {(_[0-9]+)?\.odb$} $input _[expr {$attempt + 1}].odb]
    write_db $next_db
    puts "eco_retry: retry $attempt stopped on DRT-1231 at [join [lmap inst $instances {$inst getName}] {, }];\
      $removed wires of their nets removed, retry [expr {$attempt + 1}] of $attempts in a session of its own"
    set handle [open $out_dir/6_eco.next w]
    puts $handle [join [list ${tag}[expr {$attempt + 1}].log eco_retry.tcl ECO_RETRY_DB=$next_db \
      ECO_RETRY_OUT=$output ECO_RETRY_FALLBACK=$fallback ECO_RETRY_TAG=$tag \
      ECO_RETRY_ATTEMPT=[expr {$attempt + 1}]] " "]
    close $handle
    exit
  }
}
if {$failed || $violations > 0} {
  if {$failed} {
    set reason "retry $attempt of $attempts: detailed_route stopped ($message)"
  } else {
    set reason "retry $attempt of $attempts: detailed_route left $violations violations ($drc_report)"
  }
  puts "eco_retry: $reason"
  puts "eco_retry: FALLBACK, this round's repair is dropped and the previous round's database stands ($fallback)"
  set handle [open $reports/6_eco_fallback.txt w]
  puts $handle "$tag: $reason; the previous round's database stands ($fallback)"
  close $handle
  file copy -force $fallback $output
  exit
}
puts "eco_retry: retry $attempt, detailed route ended with 0 violations"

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
