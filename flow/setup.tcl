# Libraries, corners and wire models for every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set_thread_count $::env(THREADS)

set sram_masters {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
# The slice's views are the routed slice's, or in SLICE_VIEW_DIR the early
# ones from its clock-tree stage, which the top's stages up to detailed route
# read so that they run beside the slice's routing
set slice_view_dir build/pwo_slice
if {[info exists ::env(SLICE_VIEW_DIR)]} {
  set slice_view_dir $::env(SLICE_VIEW_DIR)
}
if {$design eq "tain_pwo"} {
  read_lef $slice_view_dir/pwo_slice.lef
}

# Slow and fast corners, or one of them alone
# The SRAMs have a typical view only, so the same file serves both corners
# and the SDC derates it.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123} {
      set name [string map [list % ${vt}_$tag] $group]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}.lib
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  if {$design eq "tain_pwo"} {
    set slice_view [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : $corner}]
    read_liberty -corner $corner $slice_view_dir/pwo_slice_$slice_view.lib
  }
}

# Layer assignment of the global router
# By default the router kept the top's long spine nets on M2 and M3: on run
# t19's global-route database 612 mm of long segments lay on M2 and 0.7 mm on
# M7, and the allocator's broadcast into slice 7 crossed 615 um mostly on M2
# (-177.2 ps at SS on the route's parasitics). Resistance-aware assignment
# moved those nets to M6 on the same database: that path went to +136.9 ps,
# the worst setup to -101.4 ps and its total from -43.5 to -3.8 ns, and hold at
# FF from -18.2 to -1.1 ps. The slice keeps the default.
set grt_layer_args [expr {$design eq "tain_pwo" ? {-resistance_aware} : {}}]

# Constraints, dont-use list and wire parasitics, once a design is loaded
# The platform gives M8 and M9 no resistance, which stops any grid analysis,
# so they take the extraction rules' sheet values.
proc constrain_design {} {
  read_sdc $::env(SDC)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
  # Larger scan flops of the same pins, for repair to size up a register
  # that drives a long wire: at the top the allocator's SDFHx1 drove the
  # spine with 216 ps of slew and 176 ps of delay (run t19).
  unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Hold repair with the platform's hold buffers
# The dont-use list bars every *xp* cell, the HB hold buffers too. Freed for
# hold repair alone, one HB4xp67 gives about 34 ps at the fast corner where a
# BUFx2 gives 13, so a fix takes a third of the cells. They stay barred for
# every other repair, which would otherwise take them for port and slew
# buffers.
proc repair_hold {args} {
  set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_buffers
  repair_timing -hold {*}$args
  set_dont_use $hold_buffers
}

# Port names matching any of the patterns, for pin constraints
proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Loads that need hold delay, split from loads that need speed
# Hold repair delays a net at its driver, so every load behind it waits: on
# run t18 three HB4xp67 (425 ps at SS) sat on each root-port data input ahead
# of the slot registers, and on the address inputs the same buffers lay ahead
# of the home hash into first_home (setup -209.6 ps, 172 ps of it hold
# buffers); one register's hold buffers for the bus registers delayed its
# other loads in the allocator. Each net with loads of both kinds gets a
# buffer of its own for the loads that match the pattern (instance name and
# pin, as "inst/pin"), placed at their centre, so that hold repair finds
# them on a net of their own. Returns the number of buffers.
proc split_hold_loads {prefix patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    lappend nets $net
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} continue
    set matched {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend matched $iterm
      } else {
        incr others
      }
    }
    if {[llength $matched] == 0 || $others == 0} continue
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $matched {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $matched] / $dbu}]
    set y [expr {$sum_y / [llength $matched] / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  if {$count == 0} {
    error "split_hold_loads: no net has loads matching $patterns beside other loads"
  }
  puts "split_hold_loads: $count buffers for loads matching $patterns"
  return $count
}

# Hold delay taken off loads that never needed it
# Hold repair buffers a net at its driver, so every load waits behind the
# delay, also those with setup to lose and hold to spare (run t19's global
# route: an HB4xp67 of 112 ps at SS on rp0_addr[42] ahead of the home hash,
# which only the slot registers' branch needed). A load with failing setup
# goes back to the net ahead of the hold buffers when its hold slack, less
# the delay it skips at the fast corner, stays at or above the margin (ps).
# A port buffer behind a hold chain moves ahead of it when one of its loads
# has setup slack under setup_limit (ps, by default 0) and hold to spare.
# A hold buffer left without loads is removed. Returns the loads and
# buffers moved.
proc bypass_hold_buffers {margin {setup_limit 0}} {
  set block [ord::get_db_block]
  set moved 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || $output eq "" || [$output getNet] eq "NULL"} continue

    # First hold buffer of the chain and the net ahead of it
    set first $input
    while 1 {
      set driver [[$first getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      set first [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
    set root [$first getNet]
    set first_pin [get_pins -quiet "[[$first getInst] getName]/[[$first getMTerm] getName]"]
    if {[llength $first_pin] != 1} continue
    set start [expr {min([get_property $first_pin arrival_min_rise], [get_property $first_pin arrival_min_fall])}]

    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || [string match hold* [[$iterm getInst] getName]]} continue
      incr checked
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} continue
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup >= 0} continue
      set skipped [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $start}]
      if {$hold - $skipped < $margin} continue
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }

  # Hold chains ahead of a buffer with loads of both kinds
  # On run t20's tree stage an HB4xp67 sat between rp1_addr[26] and its port
  # buffer, which drives the home hash as well as the slot registers' branch
  # (124 ps at SS on a path that missed by 131 ps). The port buffer then moves
  # ahead of the chain, and the chain drives only the loads that need it.
  set rotated 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [set chain_net [$output getNet]] eq "NULL"} continue
    set loads [lmap iterm [$chain_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$chain_net getBTerms]] > 0} continue
    set buffer [[lindex $loads 0] getInst]
    if {[string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set buffer_output [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$buffer_output eq "" || [set buffer_net [$buffer_output getNet]] eq "NULL"} continue

    set first [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    while 1 {
      set driver [[$first getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      set first [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
    set root [$first getNet]
    set first_pin [get_pins -quiet "[[$first getInst] getName]/[[$first getMTerm] getName]"]
    set buffer_pin [get_pins -quiet "[$buffer getName]/[[[lindex $loads 0] getMTerm] getName]"]
    if {[llength $first_pin] != 1 || [llength $buffer_pin] != 1} continue
    set skipped [expr {min([get_property $buffer_pin arrival_min_rise], [get_property $buffer_pin arrival_min_fall]) - \
      min([get_property $first_pin arrival_min_rise], [get_property $first_pin arrival_min_fall])}]

    set needing {}
    set freed 0
    foreach iterm [$buffer_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} continue
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
      if {$hold - $skipped < $margin} {
        lappend needing $iterm
      } elseif {$setup < $setup_limit} {
        incr freed
      }
    }
    if {$freed == 0} continue
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $root
    $first disconnect
    $first connect $buffer_net
    foreach iterm $needing {
      $iterm disconnect
      $iterm connect $chain_net
    }
    incr rotated
  }

  # Hold buffers without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]]} continue
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} continue
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "bypass_hold_buffers: $moved of $checked loads behind hold buffers moved ahead of them,\
    $rotated buffers moved ahead of their hold chain, $removed buffers removed"
  return [expr {$moved + $rotated}]
}

# Hold buffers larger than their loads need
# Hold repair took an HB4xp67 (42 ps at FF, 107 ps at SS) for 8 ps of hold at
# u_allocator.bus1_write[87]_reg/D, on a path that missed setup by 134 ps on
# the global route's parasitics and met it on placement's (run t20). The
# last buffer of a chain whose loads fail setup takes the smallest hold
# buffer that keeps their hold slack at or above the margin (ps). Only
# masters change, so the parasitics stay valid. Returns the buffers changed.
proc shrink_hold_buffers {margin} {
  set block [ord::get_db_block]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match hold* [[$iterm getInst] getName]]} {
        set pins {}
        break
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} continue
    set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    if {![string is double -strict $setup] || $setup >= 0} continue
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      $inst swapMaster [[ord::get_db] findMaster HB${smaller}xp67_ASAP7_75t_$vt]
      set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
      if {[string is double -strict $hold] && $hold >= $margin} break
    }
    if {$smaller == $size} {
      $inst swapMaster $master
    } else {
      incr resized
    }
  }
  puts "shrink_hold_buffers: $resized hold buffers made smaller"
  return $resized
}
