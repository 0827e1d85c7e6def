# Gaps around the slice macros of the top, from a floorplan or later database (openroad)

set limit 12.0
set database build/tain_pwo/2_floorplan.odb
if {[info exists ::env(CHANNELS_DATABASE)] && $::env(CHANNELS_DATABASE) ne ""} {
  set database $::env(CHANNELS_DATABASE)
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
  result FAIL channels "$database is missing"
  finish
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $database} error] || [$db getChip] eq "NULL"} {
  result FAIL channels "$database could not be read"
  finish
}
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
set slices 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    result FAIL channels "[$inst getName] is not placed"
    continue
  }
  dict set macros [$inst getName] [$inst getBBox]
  if {[[$inst getMaster] getName] eq "pwo_slice"} {
    incr slices
  }
}
if {$slices != 8} {
  result FAIL channels "$database places $slices pwo_slice macros, not 8"
  finish
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

# Spans overlap by more than a point
proc overlap {low high other_low other_high} {
  return [expr {min($high, $other_high) > max($low, $other_low)}]
}

proc centre {box axis} {
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# A gap is taken from each macro eastward and northward to the nearest macro
# whose span faces it, or to the core edge. Westward and southward gaps are
# taken only to the core edge, so every gap between two macros is counted once.
# Neighbours are told apart by their centres, so an overlap gives a negative gap.
foreach name [lsort -dictionary [dict keys $macros]] {
  set box [dict get $macros $name]
  set east ""
  set north ""
  set west ""
  set south ""
  dict for {other other_box} $macros {
    if {$other eq $name} continue
    if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
      if {[centre $other_box x] > [centre $box x]} {
        if {$east eq "" || [centre $other_box x] < [centre [dict get $macros $east] x]} {
          set east $other
        }
      } else {
        set west $other
      }
    }
    if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]} {
      if {[centre $other_box y] > [centre $box y]} {
        if {$north eq "" || [centre $other_box y] < [centre [dict get $macros $north] y]} {
          set north $other
        }
      } else {
        set south $other
      }
    }
  }

  # Channels between neighbours in a row
  if {$east ne ""} {
    set width [micron [expr {[[dict get $macros $east] xMin] - [$box xMax]}]]
    result [expr {$width >= 0 && $width <= $limit ? "PASS" : "FAIL"}] "channel $name-$east" \
      [format "%.3f um (0 to %.0f)" $width $limit]
  } else {
    result INFO "edge $name east" [format "%.3f um to the core edge" [micron [expr {[$core xMax] - [$box xMax]}]]]
  }
  if {$west eq ""} {
    result INFO "edge $name west" [format "%.3f um to the core edge" [micron [expr {[$box xMin] - [$core xMin]}]]]
  }

  # The gap between the rows is the spine, which is not a channel
  if {$north ne ""} {
    result INFO "spine $name-$north" [format "%.3f um between the rows" \
      [micron [expr {[[dict get $macros $north] yMin] - [$box yMax]}]]]
  } else {
    result INFO "edge $name north" [format "%.3f um to the core edge" [micron [expr {[$core yMax] - [$box yMax]}]]]
  }
  if {$south eq ""} {
    result INFO "edge $name south" [format "%.3f um to the core edge" [micron [expr {[$box yMin] - [$core yMin]}]]]
  }
}

finish
