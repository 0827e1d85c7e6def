# Starting utilization and aspect of the slice, on its floorplan database (openroad)

set database build/pwo_slice/2_floorplan.odb
if {[info exists ::env(SHAPE_DATABASE)] && $::env(SHAPE_DATABASE) ne ""} {
  set database $::env(SHAPE_DATABASE)
}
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

if {![file readable $database]} {
  result FAIL slice_shape "$database is missing"
  finish
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $database} error] || [$db getChip] eq "NULL"} {
  result FAIL slice_shape "$database could not be read"
  finish
}
set block [[$db getChip] getBlock]
if {[$block getName] ne "pwo_slice"} {
  result FAIL slice_shape "$database holds [$block getName], not pwo_slice"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Cells and macros over the core, as the floorplan check counts them
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells || $core_width <= 0 || $core_height <= 0} {
  result FAIL slice_shape "$database has no core or no standard cell"
  finish
}

# Targets and tolerances of the floorplan check
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - 54.0) <= 3.0 ? "PASS" : "FAIL"}] utilization \
  [format "%.1f %% of a %.0f um2 core, %.0f um2 of %d cells and %.0f um2 of macros (54 %% within 3 points)" \
    $utilization [expr {$core_width * $core_height}] $cell_area $cells $macro_area]

set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.4) <= 0.05 ? "PASS" : "FAIL"}] aspect \
  [format "core %.3f x %.3f um, %.3f to 1 (1.4 within 0.05)" $core_width $core_height $aspect]

finish
