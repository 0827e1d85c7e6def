# Global route of either level, with repair on its parasitics
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
constrain_design
set_wire_rc -clock -layer M5
if {$design eq "tain_pwo"} {
  set_wire_rc -signal -layers {M4 M5 M6 M7}
  set_wire_rc -clock -resistance 1.25311e-02 -capacitance 1.47030e-01
}

# Signals on M1 to M6 in the slice and M1 to M7 at the top, clocks from M4
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The 0.25 of placement left 447 edges of overflow after the tree and its
# hold buffers, 4 at most on one edge, so the global router gets 0.15 here.
set_global_routing_layer_adjustment M2-$top_layer 0.15

# This route only gives the timing before repair, so it may stay congested.
utl::teeFileBegin $reports/6_grt_congestion.txt
global_route {*}$grt_layer_args -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_grt_congestion.rpt
utl::teeFileEnd
estimate_parasitics -global_routing
stage_report 6_grt_before_repair

# Repair, then route again
# Repair moves and adds cells, and the whole design is routed again after
# it. Incremental routing after each of some 2,000 hold buffers had not
# finished after 35 minutes, where a full global route takes about two, so
# repair works on placement parasitics with the layers' own resistance.
# At the top the spine's long nets read 100 ps and more worse on the global
# route's layers than on the placement estimate (run t13: -277.5 ps against
# -85.0 ps after repair). Repair on the route's own parasitics, with the
# resizer routing its moves incrementally, had not finished repair_design
# after 20 minutes there (run t14, -372.5 ps and -265 ns before repair), so
# both levels repair on placement parasitics and leave the long wires to the
# ECO stage on extracted ones.
# At the top, nets of 190 to 220 um from one buffer read up to 0.71 ns of
# slew once extracted, against 0.32 ns (run t17), far above the estimate, so
# the top's wires get a buffer every 120 um whatever the estimate says.
# Buffers moved off wires across a slice can leave wires over 120 um, so
# repair runs again after each move.
# Buffers that leave a wire across a slice
# Repair puts a long wire's buffer on the straight line between its pins, and
# over a slice the legalizer moves it to the band or the spine beside it. A
# wire from there to the slice's far side has no free column inside its box,
# and the global router, which looks for a detour only near that box, runs
# it over the slice's obstructions (run t31: 289 edges of overflow on one
# scan hop from the south band to the spine across slice 2). Such a buffer
# moves to the nearest free column (a channel or the west or east strip), at
# its own height if it stands over a slice, else at the middle of the row
# that its wire crosses. The caller legalizes. Returns the buffers moved.
proc clear_slice_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  set spans {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend spans [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -unique $rows]

  # Free columns between the slices, inset by 1.5 um
  set core [$block getCoreArea]
  set inset [expr {round(1.5 * $dbu)}]
  set columns {}
  set left [$core xMin]
  foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
    lassign $span x0 x1
    if {$x0 - $left > 2 * $inset} {
      lappend columns [list [expr {$left + $inset}] [expr {$x0 - $inset}]]
    }
    set left [expr {max($left, $x1)}]
  }
  if {[$core xMax] - $left > 2 * $inset} {
    lappend columns [list [expr {$left + $inset}] [expr {[$core xMax] - $inset}]]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$input getNet] getSigType] ne "SIGNAL"} continue
    lassign [$output getAvgXY] - x y

    # Over a slice, or at one end of a wire across a slice row
    set target_y ""
    foreach slice $slices {
      lassign $slice x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set target_y $y
        break
      }
    }
    if {$target_y eq ""} {
      foreach net [list [$input getNet] [$output getNet]] {
        set box {inf inf -inf -inf}
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] - pin_x pin_y
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, $pin_x)}] [expr {min($y0, $pin_y)}] [expr {max($x1, $pin_x)}] [expr {max($y1, $pin_y)}]]
        }
        lassign $box x0 y0 x1 y1
        set free 0
        foreach column $columns {
          lassign $column c0 c1
          if {$c0 - $inset < $x1 && $c1 + $inset > $x0} {
            set free 1
            break
          }
        }
        if {$free} continue
        foreach row $rows {
          lassign $row r0 r1
          if {$y0 < $r0 && $y1 > $r1} {
            set target_y [expr {($r0 + $r1) / 2}]
            break
          }
        }
        if {$target_y ne ""} break
      }
    }
    if {$target_y eq ""} continue

    set best ""
    foreach column $columns {
      lassign $column c0 c1
      set column_x [expr {min(max($x, $c0), $c1)}]
      if {$best eq "" || abs($column_x - $x) < abs($best - $x)} {
        set best $column_x
      }
    }
    $inst setLocation [expr {int($best) - [[$inst getMaster] getWidth] / 2}] [expr {int($target_y)}]
    incr moved
  }
  puts "clear_slice_crossings: $moved buffers moved to a free column"
  return $moved
}

proc repair_wires {} {
  if {$::design ne "tain_pwo"} {
    repair_design
    return
  }
  if {[clear_slice_crossings] > 0} {
    estimate_parasitics -placement
  }
  repair_design -max_wire_length 120
  set round 0
  while {[clear_slice_crossings] > 0 && [incr round] <= 3} {
    estimate_parasitics -placement
    repair_design -max_wire_length 120
  }
}
estimate_parasitics -placement
repair_wires

# Margins
# The slice keeps the setup margin of its tree stage. Both levels repair
# hold with 8 ps. With 8 ps the top's extracted route missed hold by 33.9 ps
# at FF on 142 endpoints, the root-port slot registers into the allocator's
# bus registers (run t17); a margin of 25 ps everywhere (run t18) met them,
# but put up to three HB4xp67 on root-port inputs and on allocator registers
# that also feed setup paths (setup -209.6 ps, of which 172 ps were hold
# buffers). The flow SDC now gives the bus registers alone the larger margin.
set setup_margin [expr {$design eq "pwo_slice" ? 15 : 0}]
set hold_margin 8
# At the top, setup repair keeps the port buffers: its buffer removal took
# them off 14 root-port address inputs ahead of the home hash (run t23d
# sign-off, electrical: rp0_addr[10] and 13 more reach logic with no
# buffer).
set keep_port_buffers [expr {$design eq "tain_pwo" ? {-skip_buffer_removal} : {}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300 {*}$keep_port_buffers
repair_hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 60
# At the top a port buffer also moves ahead of a hold chain while a load's
# setup slack is under 50 ps (see the ECO stage): the chain on rp0_addr[35]
# stood here with the home hash behind it (run t27's global route).
# A chain moved behind its port buffer can drive that buffer's far loads
# (486 ps of slew in run t30's ECO), so design repair runs again after it.
if {[bypass_hold_buffers $hold_margin [expr {$design eq "tain_pwo" ? 50 : 0}]] > 0} {
  repair_wires
}
detailed_placement
# After repair the slice kept 311 edges of overflow, 2 at most on one edge,
# after 30 extra iterations (run c6). The detailed router takes such small
# overflow, so the route goes on and its congestion report is kept.
utl::teeFileBegin $reports/6_grt_congestion_repaired.txt
global_route {*}$grt_layer_args -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_grt_congestion_repaired.rpt
utl::teeFileEnd

# Sizing on the route's own parasitics
# Placement's estimate read the lone stamp's select into the bus 1 registers
# 160 ps better than the global route did (run t20: +27 against -134 ps),
# with a hold buffer of 107 ps at SS on it. Sizing, Vt swaps and smaller hold
# buffers leave every net as routed, so they can work on the route's own
# parasitics, and the cells they widen are legalized and routed again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -repair_tns 100 -max_iterations 100
shrink_hold_buffers $hold_margin
detailed_placement
# With overflow left, a call without a report file of its own wrote one
# under a garbled name in the working folder (run t31)
utl::teeFileBegin $reports/6_grt_congestion_sized.txt
global_route {*}$grt_layer_args -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_grt_congestion_sized.rpt
utl::teeFileEnd

# ASAP7 has no antenna rules and no diode cell, and repair_antennas without
# one drops the global routes, so there is no antenna repair here.
check_placement -verbose

estimate_parasitics -global_routing
stage_report 6_grt
write_db $out_dir/6_grt.odb
