# Fixed sites of every slice pin, for the floorplan and the floorplan check

# Vertical pin layers: track offset, pitch, pin width and length (um)
set slice_pin_layers {
  M3 {offset 0.009 pitch 0.036 width 0.018 length 0.038}
  M5 {offset 0.012 pitch 0.048 width 0.024 length 0.084}
}
# Pins two tracks apart and gathered over their cells left the router 16,600
# violations at the spine edge (run c7), so sites are four tracks apart.
set slice_pin_spacing 4

# Fixed sites on the spine side, all on M5. The clock pin stands at the middle
# of the edge (86.412 um is the M5 track nearest 86.4), with the resets, the
# ring clock and scan enable ten tracks to either side.
set slice_fixed_pins {
  rst_n      85.452
  ring_rst_n 85.932
  clk        86.412
  ring_clk   86.892
  scan_en    87.372
}

# Stretches of edge (um) that each group of pins is spread over
# Ring and scan run west to east through each row of slices, so their inputs
# sit at the west end and their outputs at the east end. The LLC pins keep
# clear of the window RAM (east side 18.0 um, halo 2 um), of the data column
# (west side 138.2 um, halo 2 um) and of the register file, whose south side
# stands 2.16 um from the edge between 97.6 and 106.0 um.
set slice_pin_stretches {
  chain_in   {{2.0 4.0}}
  spine      {{4.4 84.0} {88.8 168.4}}
  chain_out  {{168.8 170.8}}
  llc        {{20.0 96.0} {107.0 136.0}}
}

# Width of a vector port in the design, 0 if absent
proc slice_port_width {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return 1
  }
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

proc slice_bits {block name} {
  set width [slice_port_width $block $name]
  if {$width == 1 && [$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# Spine bit order, west to east
# The window's ports come first, next to the window RAM: rel_ptr, ack_vec
# and queue_credit. Then each bus field bit by bit, bus 0 and bus 1 side by
# side, since the queue entries take the same bit from either bus: valid, seq,
# addr and attr, then each 64-bit data word with its byte masks ahead of their
# bytes and its eight check bits after them.
proc spine_order {block} {
  set order {}
  foreach name {rel_ptr ack_vec queue_credit} {
    lappend order {*}[slice_bits $block $name]
  }
  foreach field {valid seq addr attr} {
    set bus0 [slice_bits $block bus0_$field]
    set bus1 [slice_bits $block bus1_$field]
    foreach bit0 $bus0 bit1 $bus1 {
      lappend order $bit0 $bit1
    }
  }
  set words [expr {[slice_port_width $block bus0_data] / 64}]
  for {set word 0} {$word < $words} {incr word} {
    for {set byte 0} {$byte < 8} {incr byte} {
      set mask [expr {8 * $word + $byte}]
      lappend order "bus0_mask\[$mask\]" "bus1_mask\[$mask\]"
      for {set bit 0} {$bit < 8} {incr bit} {
        set data [expr {64 * $word + 8 * $byte + $bit}]
        lappend order "bus0_data\[$data\]" "bus1_data\[$data\]"
      }
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      set check [expr {8 * $word + $bit}]
      lappend order "bus0_ecc\[$check\]" "bus1_ecc\[$check\]"
    }
  }
  return $order
}

# LLC order, west to east: the ports as the top declares each link's, low bit first
proc llc_order {block} {
  set order {}
  foreach field {req_valid req_addr req_tag req_credit gnt_valid gnt_tag rcl_valid rcl_tag
                 rtn_valid rtn_tag wr_credit wr_valid wr_tag wr_addr wr_attr wr_mask wr_data wr_poison} {
    lappend order {*}[slice_bits $block llc_$field]
  }
  return $order
}

# Sites in the stretches, west to east, in database units
# A site is every fourth track of M3 or M5, counted from the layer's first
# track, so that both layers' sites are fixed whatever the pins.
proc slice_pin_sites {stretches dbu} {
  set sites {}
  foreach stretch $stretches {
    lassign $stretch from to
    foreach {layer shape} $::slice_pin_layers {
      set offset [expr {round([dict get $shape offset] * $dbu)}]
      set step [expr {round([dict get $shape pitch] * $dbu) * $::slice_pin_spacing}]
      set first [expr {int(ceil((round($from * $dbu) - $offset) / double($step)))}]
      for {set x [expr {$offset + $first * $step}]} {$x <= round($to * $dbu)} {incr x $step} {
        lappend sites [list $x $layer]
      }
    }
  }
  return [lsort -integer -index 0 $sites]
}

# The names spread evenly over the sites, keeping their order
proc slice_spread {names stretches edge dbu} {
  set sites [slice_pin_sites $stretches $dbu]
  set count [llength $names]
  if {$count > [llength $sites]} {
    error "pin plan: $count pins for [llength $sites] sites on $stretches"
  }
  set plan {}
  set index 0
  foreach name $names {
    set site [lindex $sites [expr {int(($index + 0.5) * [llength $sites] / $count)}]]
    lappend plan [list $name [lindex $site 1] [lindex $site 0] $edge]
    incr index
  }
  return $plan
}

# The plan: {port layer x edge} for every port, x in database units
proc slice_pin_plan {block} {
  set dbu [$block getDbUnitsPerMicron]
  set plan {}
  foreach {name x} $::slice_fixed_pins {
    lappend plan [list $name M5 [expr {round($x * $dbu)}] north]
  }
  set chain_in {}
  set chain_out {}
  foreach ring [slice_bits $block ring_in] scan [slice_bits $block scan_in] {
    lappend chain_in $ring $scan
  }
  foreach ring [slice_bits $block ring_out] scan [slice_bits $block scan_out] {
    lappend chain_out $ring $scan
  }
  set stretches $::slice_pin_stretches
  lappend plan {*}[slice_spread $chain_in [dict get $stretches chain_in] north $dbu]
  lappend plan {*}[slice_spread [spine_order $block] [dict get $stretches spine] north $dbu]
  lappend plan {*}[slice_spread $chain_out [dict get $stretches chain_out] north $dbu]
  lappend plan {*}[slice_spread [llc_order $block] [dict get $stretches llc] south $dbu]

  # Every port exactly once
  set planned {}
  foreach entry $plan {
    dict incr planned [lindex $entry 0]
  }
  set faults {}
  dict for {name count} $planned {
    if {$count > 1} {
      lappend faults "$name planned $count times"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      lappend faults "$name is no port"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$bterm getName]]} {
      lappend faults "[$bterm getName] has no site"
    }
  }
  if {[llength $faults]} {
    error "pin plan: [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  }
  return $plan
}

# Box of a planned pin on the die's edge, in database units
proc slice_pin_box {block layer x edge} {
  set dbu [$block getDbUnitsPerMicron]
  set shape [dict get $::slice_pin_layers $layer]
  set half [expr {round([dict get $shape width] * $dbu) / 2}]
  set length [expr {round([dict get $shape length] * $dbu)}]
  set die [$block getDieArea]
  if {$edge eq "north"} {
    return [list [expr {$x - $half}] [expr {[$die yMax] - $length}] [expr {$x + $half}] [$die yMax]]
  }
  return [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $length}]]
}

proc place_slice_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry [slice_pin_plan $block] {
    lassign $entry name layer x edge
    lassign [slice_pin_box $block $layer $x $edge] left bottom right top
    set shape [dict get $::slice_pin_layers $layer]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
      -pin_size [list [dict get $shape width] [dict get $shape length]]
    incr count
  }
  puts "pins: $count placed from the plan"
}
