# SLVT share of the standard cells at each level (openroad)

set limit 32.0
set databases "build/pwo_slice/6_final.odb build/tain_pwo/6_final.odb"
if {[info exists ::env(SLVT_DATABASES)] && $::env(SLVT_DATABASES) ne ""} {
  set databases $::env(SLVT_DATABASES)
}
set failures 0

proc result {state name text} {
  puts [format "%-5s %s: %s" $state $name $text]
  if {$state eq "FAIL"} {
    incr ::failures
  }
}

foreach path $databases {
  if {![file readable $path]} {
    result FAIL slvt_share "$path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} error] || [$db getChip] eq "NULL"} {
    result FAIL slvt_share "$path could not be read"
    continue
  }
  set block [[$db getChip] getBlock]

  # Taps, fillers, decaps and end caps are physical only and are not counted,
  # and neither are the macros (SRAMs in the slice, slices at the top).
  set cells 0
  set slvt 0
  set excluded {}
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr excluded macros
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      dict incr excluded taps
      continue
    }
    if {$type eq "CORE_SPACER"} {
      dict incr excluded "fillers and decaps"
      continue
    }
    if {$type eq "CORE_ANTENNACELL" || [string match ENDCAP* $type]} {
      dict incr excluded "antenna cells and end caps"
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    } elseif {![regexp {_ASAP7_75t_[RL]$} [$master getName]]} {
      dict incr other [$master getName]
    }
  }
  set level [$block getName]
  set left_out [join [lmap {kind count} $excluded {list $count $kind}] {, }]
  if {!$cells} {
    result FAIL "$level slvt_share" "$path holds no standard cell"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    result [expr {$share <= $limit ? "PASS" : "FAIL"}] "$level slvt_share" \
      [format "%d of %d cells are SLVT, %.1f %% (at most %.0f %%), from %s without %s" \
        $slvt $cells $share $limit $path [expr {$left_out eq "" ? "anything" : $left_out}]]
  }
  if {[dict size $other]} {
    result INFO "$level cells" "counted, but of no ASAP7 threshold: $other"
  }
  odb::dbDatabase_destroy $db
}

exit [expr {$failures ? 1 : 0}]
