# Insertion delay and skew of clk, flat from the top's port (sta) or by level at a tree stage (openroad)

set insertion_limit 590.0
set skew_limit 100.0

# Budget of each level at SS: the most that its arrivals may spread, in ps
# The requirement is insertion and skew over all sinks of both levels. The top's
# ECO brings every top register leaf and every slice within 90 ps of the latest
# sink, so top registers may spread 90 ps; a slice's sinks, counted from the
# earliest cell that its clock pin feeds, 55 ps (its tree stage gives 45 ps);
# those cells across the eight slices, 20 ps. A slice's sinks then spread 75 ps
# at most, inside the top's window.
set level_budget {
  "slice pins" 20
  "slice sinks" 55
  "top registers" 90
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%d pins, %.1f to %.1f ps, skew %.1f ps" [llength $values] $low $high [expr {$high - $low}]]
}

# State and text of one level against its budget
proc judge_level {level values {name ""}} {
  global level_budget
  set budget [dict get $level_budget $level]
  if {$name eq ""} {
    set name $level
  }
  if {![llength $values]} {
    return [list FAIL $name "no pins"]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set state [expr {$high - $low <= $budget ? "PASS" : "FAIL"}]
  return [list $state $name [format "%s (spread at most %.0f)" [spread $values] $budget]]
}

proc print_level {state level text} {
  puts [format "%-5s %s: %s" $state $level $text]
}

# Tree stage
# The tree stages source this file for the procedures below and stop here.
# They time the placed tree with propagated clocks at both corners, so the
# late arrival is the slow corner's.

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Edge-triggered register and SRAM clock pins on the clock, latches and gates left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
    set master [get_property [$pin instance] ref_name]
    if {![regexp {^(DFF|SDF|fake)} $master]} continue
    if {[$pin net] eq "NULL"} continue
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clock ni $clocks} continue
    lappend sinks $pin
  }
  return $sinks
}

# Slice: clk pin to every sink
proc slice_tree_levels {} {
  set entry ""
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach load [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $load direction] ne "input"} continue
    set time [late_arrival $load]
    if {$time ne "" && ($entry eq "" || $time < $entry)} {
      set entry $time
    }
  }
  if {$entry eq ""} {
    error "clk reaches no cell from its pin"
  }
  puts [format "clk pin to its first cells: %.1f ps" $entry]
  set values {}
  set untimed 0
  foreach pin [clock_sinks clk] {
    set time [late_arrival $pin]
    if {$time eq ""} {
      incr untimed
      continue
    }
    lappend values $time
  }
  # From the pin, as the budget is written. Run c16 measured from the first
  # cells and read 189.3 to 241.7 ps where the pin saw 238.2 to 290.6 ps.
  print_level {*}[judge_level "slice sinks" $values]
  puts "$untimed clk sinks untimed"
}

# Top: clk port to every slice pin and to every top register
proc top_tree_levels {slice_low slice_high} {
  set slice_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pwo_slice" *] -filter "name == clk"] {
    lappend slice_pins [late_arrival $pin]
  }
  print_level {*}[judge_level "slice pins" $slice_pins]
  set registers [lmap pin [clock_sinks clk] {late_arrival $pin}]
  print_level {*}[judge_level "top registers" [lsearch -all -inline -not $registers ""]]
  set low [tcl::mathfunc::min {*}$slice_pins]
  set high [tcl::mathfunc::max {*}$slice_pins]
  puts [format "slice sinks by the view's arcs: %.1f to %.1f ps" [expr {$low + $slice_low}] [expr {$high + $slice_high}]]
}

# Cells from the port to the latest clk sink
proc tree_longest_path {} {
  set latest ""
  foreach pin [clock_sinks clk] {
    set time [late_arrival $pin]
    if {$time ne "" && ($latest eq "" || $time > $latest_time)} {
      set latest $pin
      set latest_time $time
    }
  }
  puts [format "longest path: %d levels to %s at %.1f ps" [llength [set cells [clock_path $latest]]] \
    [get_full_name $latest] $latest_time]
  foreach line $cells {
    puts "  $line"
  }
}

proc clock_path {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set name [$inst getName]
    lappend cells [format "%-60s %-22s %7.1f %7.1f ps" $name $master \
      [late_arrival [get_pins $name/$input]] [late_arrival [get_pins $name/[[$driver getMTerm] getName]]]]
    set iterm [$inst findITerm $input]
  }
  return [lreverse $cells]
}

# Clock arrival and enable slack of every clock gate
proc tree_gates {} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  puts "clock gates: [llength $gates]"
  foreach gate $gates {
    set name [get_full_name $gate]
    puts [format "  %-60s clock %7.1f ps, enable slack %7.1f ps" $name [late_arrival [get_pins $name/CLK]] \
      [get_property [get_pins $name/ENA] slack_max]]
  }
}

# A tree report must hold every section, or the stage stops
proc check_tree_report {file sections} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach section $sections {
    if {![regexp -line "^(PASS |FAIL )?\\s*[string map {. \\.} $section]\\y" $text]} {
      error "$file has no '$section' section"
    }
  }
}

if {[info exists ::tree_stage]} return

# Judged at the slow corner in functional mode, on the propagated tree
set ::env(CORNER) slow
set ::env(MODE) func
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set sinks_report [setting SINKS_REPORT build/targets/clock_insertion_sinks.txt]

if {[catch load_flat_design error]} {
  result FAIL load $error
  finish
}
if {![get_property [get_clocks clk] is_propagated]} {
  result FAIL clocks "clk is ideal, so it has no insertion delay to measure"
  finish
}

# Arrivals must be brought up to date before their paths are walked, or sta crashes
sta::worst_slack_cmd max

# Late arrival of the rising edge of clk at a pin, or "" if clk does not rise there
proc rise_arrival {pin} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock } [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# Sinks
# Every edge-triggered register clock pin that sta finds, and the clock pins of
# the SRAMs named below. all_registers gives only one of the two clocks of the
# register file, so the SRAM pins are taken by name. Lockup latches and clock
# gates are not sinks.
set sram_clocks {fakeram7_64x256 clk fakeram_256x128 clk fakeregfile_64x64 {rclk wclk}}
set sinks {}
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sram_clocks [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
    incr flops
  }
}
set srams 0
foreach {master names} $sram_clocks {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $names} {
        lappend sinks $pin
        incr srams
      }
    }
  }
}
set latches [llength [all_registers -level_sensitive -clock_pins]]

set port [sta::get_port_pin [get_ports clk]]
set port_arrival [rise_arrival $port]
if {$port_arrival eq ""} {
  result FAIL clocks "clk does not rise at its own port"
  finish
}
result INFO port [format "clk rises at %.1f ps at its port, and latencies count from there; they include the delay of the SDC's driving cell on the port" $port_arrival]

# Latency of every sink from the port, by level
set latency {}
set ring 0
set stray {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq "ring_clk"} {
      incr ring
    } else {
      lappend stray "$name ([expr {$clocks eq "" ? "no clock" : $clocks}])"
    }
    continue
  }
  set level [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
  dict lappend latency $level $name [expr {$arrival - $port_arrival}]
}

result INFO sinks "$flops flop and $srams SRAM clock pins, of which $ring on ring_clk are left out; $latches lockup latch pins are not counted"
if {[llength $stray]} {
  result FAIL sinks "[llength $stray] sinks get no rising edge of clk ([join [lrange $stray 0 3] {, }])"
}

set all {}
dict for {level pairs} $latency {
  lappend all {*}[dict values $pairs]
}
if {![llength $all]} {
  result FAIL insertion "clk reaches no sink"
  finish
}

set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
result [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] insertion \
  [format "%.1f ps from the clk port to the latest of %d sinks (at most %.0f)" $insertion [llength $all] $insertion_limit]
result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] skew \
  [format "%.1f ps between the earliest and the latest sink (at most %.0f)" $skew $skew_limit]

# Top level: its own registers and the eight slice clock pins, from the port.
# A hierarchical pin has no arrival of its own, so a slice clock pin takes the
# earliest arrival among the cell inputs that it feeds inside the slice, and
# this level carries the slice's own wire from its pin to those cells (49 ps
# in run c16), which the slice's report counts in its sinks instead.
set entries {}
set entry_arrival {}
for {set index 0} {$index < 8} {incr index} {
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet u_slice$index/clk]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      set time [rise_arrival $load]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    result FAIL "u_slice$index clk" "no cell inside the slice takes clk from its pin"
    continue
  }
  dict set entry_arrival u_slice$index [tcl::mathfunc::min {*}$times]
  lappend entries [expr {[tcl::mathfunc::min {*}$times] - $port_arrival}]
}
set top_registers [expr {[dict exists $latency top] ? [dict values [dict get $latency top]] : {}}]
result {*}[judge_level "top registers" $top_registers]
result {*}[judge_level "slice pins" $entries]

# Inside each slice, from its clock pin
dict for {slice time} $entry_arrival {
  if {![dict exists $latency $slice]} {
    result FAIL "$slice inside" "no sink inside the slice"
    continue
  }
  set inside [lmap value [dict values [dict get $latency $slice]] {expr {$value + $port_arrival - $time}}]
  result {*}[judge_level "slice sinks" $inside "$slice sinks"]
}

# Every sink's latency, latest first, for the record
set ranked {}
dict for {level pairs} $latency {
  dict for {name value} $pairs {
    lappend ranked [list $value $name]
  }
}
file mkdir [file dirname $sinks_report]
set handle [open $sinks_report w]
puts $handle "# late arrival of clk at the slow corner, ps from the top's clk port"
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  puts $handle [format "%8.1f  %s" {*}$entry]
}
close $handle
finish
