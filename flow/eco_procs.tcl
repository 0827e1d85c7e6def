# Procedures that the ECO round and its retry sessions share

# Instances named by DRT-1231 in a route report
proc unreachable_instances {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set instances {}
  foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst ne "NULL"} {
      lappend instances $inst
    }
  }
  return $instances
}
proc destroy_instance_wires {instances} {
  set destroyed 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  return $destroyed
}

# First free instance name of the form PREFIX_N
proc unique_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Useful skew for registers whose data comes late and whose outputs have time
# to spare: their clock pins leave the leaf net for a BUFx4 on it (about 25 ps
# at SS), one buffer for each leaf net, placed at the pins' centre. A
# register qualifies when its D pin is an endpoint under margin (ps) and
# every path from its outputs keeps reserve (ps). At the top these are the
# ports' home registers: the root-port address reaches them through the home
# hash from the west edge, about 95 um of wire, against a budget that starts
# at the mean clock arrival while these registers' early arrival at SS stood
# 48 ps before it, and their outputs had 120 ps or more to spare (run t27;
# on t27's first-round database this took 23 registers from -10.7 ps to
# +9.8 ps before repair). Returns the number of registers moved.
# A register stays where the delay would take its clock arrival more than
# spread (ps) after the mean arrival at the registers on port paths. In run
# t30 the delay took u_port1.second_home[0]_reg to 64.9 ps after that mean,
# against sign-off's port skew bound of 58.8 ps, and flat skew to 102.6 ps.
proc skew_late_registers {margin reserve spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chosen [dict create]
  set checked 0
  set delay 25.0

  # Mean clock arrival at the core registers on port paths
  set port_registers [dict create]
  set inputs [get_ports -quiet -filter "direction == input" {rp* llc*}]
  set outputs [get_ports -quiet -filter "direction == output" {rp* llc*}]
  set pins {}
  if {[llength $inputs] > 0} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs] > 0} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || ![regexp {^(DFF|SDF)} [get_property [get_lib_cells -of_objects $cell] name]]} continue
    dict set port_registers [get_full_name $cell] 1
  }
  set sum 0.0
  set count 0
  foreach name [dict keys $port_registers] {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    puts "skew_late_registers: no port register has a clock arrival, nothing moved"
    return 0
  }
  set ceiling [expr {$sum / $count + $spread}]
  puts [format "skew_late_registers: %d port registers, mean clock arrival %.1f ps, ceiling %.1f ps" \
    $count [expr {$sum / $count}] $ceiling]
  # The endpoints first: a later timing query frees the path ends
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    incr checked
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
    set inst [$iterm getInst]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set out_slack 1e9
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set value [get_property $out slack_max]
      if {[string is double -strict $value]} {
        set out_slack [expr {min($out_slack, $value)}]
      }
    }
    if {$out_slack < $reserve} {
      puts [format "skew_late_registers: %s setup %.1f ps kept, outputs %.1f ps" $name $slack $out_slack]
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival + $delay > $ceiling} {
      puts [format "skew_late_registers: %s setup %.1f ps kept, clock at %s ps" $name $slack $arrival]
      continue
    }
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend chosen $net [list $name/CLK [[$inst findITerm CLK] getAvgXY]]
    puts [format "skew_late_registers: %s setup %.1f ps, outputs %.1f ps" $name $slack $out_slack]
  }
  set index 0
  set moved 0
  dict for {net loads} $chosen {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load pin_name xy
      lassign $xy - x y
      lappend pins $pin_name
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads] / $dbu}]
    set y [expr {$sum_y / [llength $loads] / $dbu}]
    set name [unique_name eco_skew]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr index
    incr moved [llength $loads]
  }
  puts "skew_late_registers: $checked endpoints under $margin ps, $moved registers on $index delayed leaves"
  return $moved
}

# Flat clock window at the top
# Requirements, Clocks and modes: skew at most 100 ps over every flop and
# SRAM of both levels. The tree stage balances groups on estimated wires,
# and the routed tree came out wider: t33 read 470.8 to 582.4 ps at the top's
# registers and 279.5 to 297.0 ps at the slice pins. Here, on the extracted
# routed tree, every leaf of top registers and every slice whose earliest
# sink lies more than window (ps) before the latest sink of either level gets
# as many BUFx4 ahead of it as bring that sink up to the window, at step (ps)
# each, so long as its own latest sink stays margin (ps) before the latest.
# All are chosen on one timing, since an inserted buffer drops the
# parasitics of the net that it joins. A slice's sinks are its clock pin's
# arrival plus the min and max clock tree arcs of its view, and a delayed
# slice's ring clock pin takes the same buffers, so that the ring clock keeps
# its lag behind the core clock at the slice pins. Only leaves whose loads
# are all flop or latch clock pins are delayed. Returns the number of
# buffers.
proc slice_clock_arcs {} {
  global slice_view_dir
  set handle [open $slice_view_dir/pwo_slice_slow.lib]
  set liberty [read $handle]
  close $handle
  set arcs {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] \
      {pin\("clk"\).*?TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $liberty -> value]} {
      error "no ${type}_clock_tree_path on the slice clock pin"
    }
    lappend arcs $value
  }
  return $arcs
}
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}
proc delay_ahead {inst_name pin_name index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] - x y
  set name eco_window_$index
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] \
    -load_pins [list $inst_name/$pin_name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
}
proc balance_clock_window {window margin step} {
  set block [ord::get_db_block]
  lassign [slice_clock_arcs] slice_min slice_max
  # Clock arrival of every register clock pin, by its database pin
  # on the core clock; the ring clock's registers are no part of the window
  set pin_arrival [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    dict set pin_arrival [sta::sta_to_db_pin $pin] $arrival
  }
  # Units: leaf buffers of top registers, and the slices
  set units {}
  set latest -inf
  set earliest inf
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set low inf
    set high -inf
    set pure 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      # The tree builder's dummy loads go along with the leaf
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {[$master isBlock] || ![regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
        set pure 0
        continue
      }
      if {![regexp {^(DFF|SDF)} [$master getName]]} continue
      if {![dict exists $pin_arrival $iterm]} continue
      set arrival [dict get $pin_arrival $iterm]
      incr registers
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    if {$registers == 0} continue
    if {$high > $latest} {
      set latest_unit [$inst getName]
    }
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
    lappend units [list leaf [$inst getName] $low $high $pure]
  }
  for {set index 0} {$index < 8} {incr index} {
    set arrival [clock_arrival [get_pins u_slice$index/clk]]
    if {$arrival eq ""} {
      error "balance_clock_window: u_slice$index/clk has no clock arrival"
    }
    set low [expr {$arrival + $slice_min}]
    set high [expr {$arrival + $slice_max}]
    if {$high > $latest} {
      set latest_unit u_slice$index
    }
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
    lappend units [list slice u_slice$index $low $high 1]
  }
  set floor [expr {$latest - $window}]
  puts [format "balance_clock_window: sinks %.1f to %.1f ps (%.1f ps, latest under %s), floor %.1f ps, slice arcs %.1f to %.1f ps" \
    $earliest $latest [expr {$latest - $earliest}] $latest_unit $floor $slice_min $slice_max]
  set inserted 0
  set delayed 0
  set blocked {}
  foreach unit $units {
    lassign $unit kind name low high pure
    if {$low >= $floor} continue
    set count [expr {$pure ? int(ceil(($floor - $low) / $step)) : 0}]
    while {$count > 0 && $high + $count * $step > $latest - $margin} {
      incr count -1
    }
    if {$count == 0} {
      lappend blocked [format "%s %s %.1f to %.1f ps" $kind $name $low $high]
      continue
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      if {$kind eq "leaf"} {
        delay_ahead $name A $inserted
        incr inserted
      } else {
        # Ahead of the slice pin's own driver where the pin is alone on a
        # buffer's net, else at the pin; the same for its ring clock pin
        foreach clock_pin {clk ring_clk} {
          set net [[[$block findInst $name] findITerm $clock_pin] getNet]
          set driver_inst [[$net getFirstOutput] getInst]
          if {[string match BUF* [[$driver_inst getMaster] getName]] && [llength [$net getITerms]] == 2} {
            delay_ahead [$driver_inst getName] A $inserted
          } else {
            delay_ahead $name $clock_pin $inserted
          }
          incr inserted
        }
      }
    }
    incr delayed
    puts [format "balance_clock_window: %s %s %.1f to %.1f ps, %d buffers" $kind $name $low $high $count]
  }
  foreach item $blocked {
    puts "balance_clock_window: left early, $item"
  }
  puts "balance_clock_window: $delayed units delayed with $inserted buffers, [llength $blocked] early units left"
  return $inserted
}
