# Tain-PWO top level, implementation flow: functional mode with scan_en left free (ps, fF)

# The functional file, less its two hold exceptions between the clocks
# In shift mode one test clock drives both clock ports, so the paths between ring and
# core registers are checked for hold there (sign-off's shift mode read -209.8 ps on
# them in run t16). Against the functional clocks the same check meets the same rising
# edges, since both clocks rise at 0 and every other pair gives an earlier hold edge, so
# the flow keeps that check and its repair holds the shift mode too. Any other count of
# dropped lines stops the flow.
set flow_command ""
set flow_dropped 0
set flow_file [open [file join [file dirname [info script]] tain_pwo_func.sdc]]
foreach flow_line [split [read $flow_file] \n] {
  append flow_command $flow_line \n
  if {![info complete $flow_command]} continue
  if {[regexp {^set_false_path -hold -from \[get_clocks (ring_clk|clk)\] -to \[get_clocks (ring_clk|clk)\]\s*$} $flow_command]} {
    incr flow_dropped
  } else {
    eval $flow_command
  }
  set flow_command ""
}
close $flow_file
if {$flow_dropped != 2} {
  error "flow SDC: expected two hold exceptions between ring_clk and clk, found $flow_dropped"
}

# Only the lockup latches launch on the ring clock's falling edge. The functional clocks
# pair that edge with a core edge at the same instant (735 ns), which shift mode never
# does, since there the latch opens half a period after the edge that captures.
set_false_path -hold -fall_from [get_clocks ring_clk] -to [get_clocks clk]

# Scan enable free
# The flow then sees the shift paths at the core clock and repairs their hold. Sign-off
# holds scan_en in each of its modes instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 588 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Its setup is checked in shift mode against the 10 ns clock. Against the core clock
# the port budget reaches the ring-clock flops through the 1176 ps crossing bound, which
# counts the tree's mean latency on one side only, so repair would chase scan_en there.
set_false_path -setup -from [get_ports scan_en]

# Reset inputs
# OpenROAD's check_setup counts an input with no delay as unconstrained, so the resets get
# a zero delay here. The bound and the hold exception of the functional file still apply.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Hold margin of the allocator's bus registers
# The flow's estimate read the slot registers into the bus registers 33.9 ps better at FF
# than sign-off's extracted route did (run t17, 142 endpoints), so repair gets 17 ps
# more hold uncertainty there, 25 ps in all. This is the flow's margin only: the
# functional file, which sign-off reads, keeps 8 ps.
set_clock_uncertainty -hold 25 [get_pins u_allocator.bus*_reg/CLK]
# An uncertainty on a pin replaces the clock's at that pin for both checks, so
# the setup value is given again here. Without it the flow timed these
# registers with no setup uncertainty, and sign-off, on the functional file,
# read setup -27.9 ps at SS on 21 bus registers that the flow's final report
# had passed (run t25).
set_clock_uncertainty -setup 35 [get_pins u_allocator.bus*_reg/CLK]
