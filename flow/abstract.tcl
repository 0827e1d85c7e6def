# Abstract views of a level at one corner
# Each corner gets its own session, because with both loaded the fast view
# takes the slow clock-to-output.
# The common setup knows the slow and fast corners. The typical view, which
# sign-off's power check reads, is written from a fast session whose library
# folder holds the TT Liberty under the FF names, and VIEW_CORNER names it.
source flow/setup.tcl
set corner $::env(CORNER)
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}

set source $::env(ABSTRACT_SOURCE)
read_db $out_dir/$source.odb

# The functional constraints without their driving cell, which
# write_timing_model would otherwise add to every arc
set handle [open $::env(FUNC_SDC)]
set lines [split [read $handle] \n]
close $handle
set handle [open $out_dir/abstract_$corner.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(SDC) $out_dir/abstract_$corner.sdc
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  constrain_design
  read_spef $out_dir/6_final.spef
  set origin "the routed and extracted slice"
} elseif {$source eq "5_cts"} {
  set ::clock_tree_built 1
  constrain_design
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set origin "the clock tree with placement parasitics"
} else {
  constrain_design
  estimate_parasitics -placement
  set origin "placement with ideal clocks"
}

# Timing model
set note "$design at $corner, from $origin and typical-only SRAM views"
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.tmp
set handle [open $out_dir/${design}_$corner.tmp]
set text [read $handle]
close $handle
set handle [open $out_dir/${design}_$corner.lib w]
puts $handle "/* $note */"
puts -nonewline $handle $text
close $handle
file delete $out_dir/${design}_$corner.tmp

# Physical abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.tmp
  set handle [open $out_dir/$design.tmp]
  set text [read $handle]
  close $handle
  set handle [open $out_dir/$design.lef w]
  puts $handle "# $note"
  puts -nonewline $handle $text
  close $handle
  file delete $out_dir/$design.tmp
}
