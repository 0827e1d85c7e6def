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
# The views go to VIEW_DIR, by default the level's build folder
set view_dir $out_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
}

# The functional constraints without their driving cell, which
# write_timing_model would otherwise add to every arc
set handle [open $::env(FUNC_SDC)]
set lines [split [read $handle] \n]
close $handle
set handle [open $view_dir/abstract_$corner.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(SDC) $view_dir/abstract_$corner.sdc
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
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.tmp
set handle [open $view_dir/${design}_$corner.tmp]
set text [read $handle]
close $handle
set handle [open $view_dir/${design}_$corner.lib w]
puts $handle "/* $note */"
puts -nonewline $handle $text
close $handle
file delete $view_dir/${design}_$corner.tmp

# Physical abstract, once
# Each occupied layer's obstruction covers the whole outline. The writer
# ends it at the outermost shape, which moves with the routing: c19c's
# reached x 1.093 to 172.181 um where its tree stage's had reached 1.296 to
# 171.504, so a top placed on one stage's LEF failed sign-off's macros check
# on the next (run t23d). On the whole outline the LEF follows the pin plan
# alone, and the top can run on any stage's views.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.tmp
  set handle [open $view_dir/$design.tmp]
  set text [read $handle]
  close $handle
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set lines {}
  set in_obs 0
  set replaced 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr replaced
    }
    lappend lines $line
  }
  if {$replaced == 0} {
    error "abstract: no obstruction found in the written LEF"
  }
  set handle [open $view_dir/$design.lef w]
  puts $handle "# $design abstract: pins as placed, each occupied layer's obstruction the whole outline"
  puts -nonewline $handle [join $lines \n]
  close $handle
  file delete $view_dir/$design.tmp
  puts "abstract: $replaced obstructions set to the outline ($outline)"
}
