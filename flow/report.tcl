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
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set handle [open $reports/${stage}_area.txt w]
  puts $handle [format "core            %10.1f um2" $core_area]
  puts $handle [format "standard cells  %10.1f um2" $cell_area]
  puts $handle [format "macros          %10.1f um2" $macro_area]
  puts $handle [format "utilization     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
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
