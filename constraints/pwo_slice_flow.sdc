# Home slice, implementation flow: functional mode with scan_en left free (ps, fF)

# The functional file, less its two hold exceptions between the clocks
# In shift mode one test clock drives both clock ports, so the paths between ring and
# core registers are checked for hold there (sign-off's shift mode read -108.9 ps on
# them in run c9). Against the functional clocks the same check meets the same rising
# edges, since both clocks rise at 0 and every other pair gives an earlier hold edge, so
# the flow keeps that check and its repair holds the shift mode too. Any other count of
# dropped lines stops the flow.
set flow_command ""
set flow_dropped 0
set flow_file [open [file join [file dirname [info script]] pwo_slice_func.sdc]]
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

# The ring reset keeps its hold exception into the core. Its minimum delay counts from
# the ring tree's mean arrival, about 190 ps ahead of the core tree's, where shift mode
# counts it from the core tree's, so the check would buy delay that no mode asks for
# (run c10's first tree: 350 ps of hold buffers, and -112.8 ps against its bound).
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]

# Scan enable free
# The flow then sees the shift paths at the core clock and repairs their hold. Sign-off
# holds scan_en in each of its modes instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 588 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Its setup is checked in shift mode against the 10 ns clock. Against the core clock
# the port budget reaches the ring-clock flops through the 1176 ps crossing bound, which
# counts the tree's mean latency on one side only, so repair would chase scan_en there
# and its hold buffers would cost setup that sign-off never asks for.
set_false_path -setup -from [get_ports scan_en]

# Shift-mode output hold at the ring
# Shift mode times ring_out from the ring tree, which reaches the ring node about
# 100 ps ahead of the core tree, against a hold budget that counts from the core
# registers' mean arrival. Against ring_clk alone the flow saw that margin as slack
# and left it unrepaired (run c13c: -6.0 ps at FF on ring_out[7]), so the ring outputs
# also get the core clock's hold budget. The capture edge is the launch edge, as in
# shift mode, and with no -max the port gains no setup check against clk.
set_output_delay {*}$core -min 0 -add_delay [get_ports ring_out*]
