# Stage reports
proc stage_report {stage} {
  global reports
  set block [ord::get_db_block]

  # Timing at both corners
  set handle [open $reports/${stage}_timing.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side label} {max setup min hold} {
      puts $handle [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $label \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full > $reports/${stage}_paths_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full > $reports/${stage}_paths_hold.txt

  # Area and utilization
  # Utilization counts standard cells and macros over the core, as the 54% of
  # the floorplan does. Taps, endcaps, fill and decap are left out of both.
  set dbu [$block getDbUnitsPerMicron]
  set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind taps
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
      set kind fill
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
  set handle [open $reports/${stage}_area.txt w]
  puts $handle [format "core              %10.1f um2" $core_area]
  puts $handle [format "standard cells    %10.1f um2" [dict get $areas cells]]
  puts $handle [format "macros            %10.1f um2" [dict get $areas macros]]
  puts $handle [format "taps and endcaps  %10.1f um2" [dict get $areas taps]]
  puts $handle [format "fill and decap    %10.1f um2" [dict get $areas fill]]
  puts $handle [format "utilization       %10.1f %%" $utilization]
  close $handle

  # One line a stage in area.txt, so the growth shows in one place
  set lines {}
  if {[file exists $reports/area.txt]} {
    set handle [open $reports/area.txt]
    foreach line [split [string trimright [read $handle] \n] \n] {
      if {[lindex $line 0] ne $stage && ![string match "stage *" $line]} {
        lappend lines $line
      }
    }
    close $handle
  }
  lappend lines [format "%-22s %10.1f %10.1f %8.1f" $stage [dict get $areas cells] \
    [dict get $areas macros] $utilization]
  set handle [open $reports/area.txt w]
  puts $handle [format "%-22s %10s %10s %8s" stage "cells um2" "macros um2" "util %"]
  puts $handle [join $lines \n]
  close $handle

  # Cells by type and threshold voltage
  set counts {}
  set vts {R 0 L 0 SL 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts [$master getName]
      continue
    }
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> type vt]} {
      dict incr counts [$master getName]
      continue
    }
    dict incr counts $type
    dict incr vts $vt
    incr total
  }
  set handle [open $reports/${stage}_cells.txt w]
  puts $handle [format "standard cells %d" $total]
  foreach vt {R L SL} {
    puts $handle [format "  %-3s %7d  %5.1f %%" $vt [dict get $vts $vt] \
      [expr {100.0 * [dict get $vts $vt] / max($total, 1)}]]
  }
  puts $handle ""
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $handle [format "%-24s %7d" $name $count]
  }
  close $handle
}
