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
