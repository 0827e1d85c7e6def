# Flat timing of tain_pwo with all eight slices, one corner and one mode a session (sta)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set slice_netlist [setting SLICE_NETLIST build/pwo_slice/6_final.v]
set slice_spef [setting SLICE_SPEF build/pwo_slice/6_final.spef]
set top_netlist [setting TOP_NETLIST build/tain_pwo/6_final.v]
set top_spef [setting TOP_SPEF build/tain_pwo/6_final.spef]
set sdc [setting TIMING_SDC constraints/tain_pwo_$mode.sdc]
set lib_dir [setting LIB_DIR build/flow/lib]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set paths_report [setting PATHS_REPORT build/targets/flat_timing_${corner}_${mode}_paths.txt]

# Results
set failures 0

proc result {state name text} {
  puts [format "%-5s %s: %s" $state $name $text]
  if {$state eq "FAIL"} {
    incr ::failures
  }
}

proc finish {} {
  exit [expr {$::failures ? 1 : 0}]
}

# Netlists, parasitics and constraints of one corner and mode
proc load_flat_design {} {
  global corner mode slice_netlist slice_spef top_netlist top_spef sdc lib_dir platform

  if {$corner ni {slow fast}} {
    error "CORNER is $corner, not slow or fast"
  }
  if {$mode ni {func shift capture}} {
    error "MODE is $mode, not func, shift or capture"
  }
  set missing {}
  foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    error "missing [join $missing {, }]"
  }

  # Cell libraries of the corner
  # The SRAMs have a typical view only, so the same file serves both corners.
  set tag [dict get {slow SS fast FF} $corner]
  define_corners $corner
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123} {
      set name [string map [list % ${vt}_$tag] $group]
      read_liberty $lib_dir/asap7sc7p5t_${name}.lib
    }
  }
  foreach master {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$master.lib
  }

  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design tain_pwo
  check_link

  # One SPEF for the top and the same slice SPEF under each copy. All of them
  # are read before the first timing update, which is when sta joins each
  # slice's port nets to the top nets; a net timed before that keeps the top's
  # part alone.
  read_spef $top_spef
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_slice$index $slice_spef
  }

  # CLOCK_TREE_BUILT=0 leaves the clocks ideal, for netlists from before the tree
  set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
  read_sdc $sdc

  # The top SDC cuts setup into some slice scan inputs with -to on the slice
  # view's pins (the SDC gives the reason, make scan-input-proof the proof).
  # Here they are hierarchical pins, not path ends, so the same bits are
  # cut through them. The proof shows that each such input reaches SI pins
  # alone, so the two forms cut the same paths.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp {foreach index \{([0-9 ]+)\} \{\s*set_false_path -setup -to \[get_pins "u_slice\*/scan_in} $text -> bits]} {
    foreach index $bits {
      set pins [get_pins -quiet "u_slice*/scan_in\[$index\]"]
      if {[llength $pins] != 8} {
        error "scan_in\[$index\] names [llength $pins] slice pins, not 8"
      }
      set_false_path -setup -through $pins
    }
    result INFO exceptions "setup cut through u_slice*/scan_in bits [join $bits {, }], as the SDC cuts it at the view's pins"
  }

  # The top SDC has no SRAM of its own and so no memory derate. The slices' SRAMs
  # get the 10 % of the slice SDC here.
  set memories [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x128}]
  if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
  }
  result INFO inputs "$top_netlist with eight copies of $slice_netlist, $top_spef, $slice_spef, $sdc"
}

# The link must give eight slices with every port joined to a top net, and a
# cell from the libraries for every instance but taps, fillers and decaps
proc check_link {} {
  set faults {}
  set open_ports {}
  for {set index 0} {$index < 8} {incr index} {
    set slice [get_cells -quiet u_slice$index]
    if {$slice eq "" || [get_property $slice ref_name] ne "pwo_slice"} {
      lappend faults "u_slice$index is missing"
      continue
    }
    foreach pin [get_pins -of_objects $slice] {
      if {[$pin net] eq "NULL"} {
        dict lappend open_ports [get_property $pin lib_pin_name] u_slice$index
      }
    }
  }
  if {[dict size $open_ports]} {
    set names [lsort -dictionary [dict keys $open_ports]]
    lappend faults "[dict size $open_ports] slice ports have no top net in some copy ([join [lrange $names 0 3] {, }])"
  }

  set physical 0
  set leaves 0
  set unknown {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] ni {"" NULL}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
      incr physical
    } else {
      dict incr unknown [get_property $cell ref_name]
    }
  }
  if {[dict size $unknown]} {
    lappend faults "no library cell for $unknown"
  }
  set text "$leaves leaf instances, of which $physical taps, fillers or decaps without timing"
  if {[llength $faults]} {
    result FAIL link "$text; [join $faults {; }]"
  } else {
    result PASS link "$text; eight slices with every port joined"
  }
}

# Drivers without parasitics, from sta's own annotation report. A driver whose
# output reaches nothing, such as the tree builder's dummy loads, is only counted.
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    result FAIL parasitics "the annotation report gave no count"
    return
  }
  set listed 0
  set open 0
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    incr listed
    # A driving pin needs a net with another pin, a top input port a net
    # with one pin. A name that is neither counts as loaded, so it fails.
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
      set needed 2
    } elseif {$port ne ""} {
      set net [get_nets -quiet -of_objects $port]
      set needed 1
    } else {
      lappend loaded $name
      continue
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < $needed} {
      incr open
    } else {
      lappend loaded $name
    }
  }
  if {$listed != $unannotated} {
    result FAIL parasitics "the annotation report counts $unannotated drivers but lists $listed"
    return
  }
  result [expr {[llength $loaded] ? "FAIL" : "PASS"}] parasitics \
    "[llength $loaded] loaded drivers without parasitics[expr {[llength $loaded] ? " ([join [lrange $loaded 0 3] {, }])" : ""}], $open more that drive nothing"
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

if {[info exists flat_load_only]} return

if {[catch load_flat_design error]} {
  result FAIL load $error
  finish
}
if {!$::clock_tree_built} {
  result INFO clocks "ideal, CLOCK_TREE_BUILT=0"
}
check_parasitics

# Worst slack, total negative slack and violating endpoints
# A side with no constrained endpoint returns an infinite slack and fails.
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  if {abs([sta::time_sta_ui $worst]) > 1e9} {
    result FAIL "$corner $mode $check" "no constrained endpoint"
    continue
  }
  result [expr {$worst < 0 ? "FAIL" : "PASS"}] "$corner $mode $check" \
    "worst slack [ps $worst] ps, TNS [ps $total] ps, $count violating endpoints"
}

# Worst paths of each side, for the record
file mkdir [file dirname $paths_report]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $paths_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $paths_report
finish
