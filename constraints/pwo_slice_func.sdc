# Home slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is low in functional mode, so every scan mux and clock gate test pin is held
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Design rules
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

# Clock slew is held to 60 ps at the typical corner. A wire's share of the slew is the
# same at every corner, so the flow and sign-off hold the slow and fast corners to the
# same 60 ps.
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their arcs get 10 % each way
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Reference for port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Spine inputs: broadcast buses, release pointer and the registered core reset
# Each comes from a register of the top, so the earliest change is that
# register's clock to output at the fast corner (42 ps for SDFHx1 in the flow's
# reports), taken as 40 ps. The top's own hold check at the slice pins and the
# flat timing across both levels hold the top to it.
set spine_inputs [get_ports {bus0_* bus1_* rel_ptr* rst_n}]
set_input_delay {*}$core -max 650 $spine_inputs
set_input_delay {*}$core -min 40 $spine_inputs

# Spine outputs
set spine_outputs [get_ports {ack_vec* queue_credit*}]
set_output_delay {*}$core -max 530 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# LLC link
set llc_inputs [get_ports -filter "direction == input" llc_*]
set_input_delay {*}$core -max 450 $llc_inputs
set_input_delay {*}$core -min 0 $llc_inputs
set llc_outputs [get_ports -filter "direction == output" llc_*]
set_output_delay {*}$core -max 450 $llc_outputs
set_output_delay {*}$core -min 0 $llc_outputs

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# The ring reset comes down the spine like rst_n. It also enters the core through the
# ring node's pwo_sync, where the crossing bound below counts from the top's register.
set_input_delay {*}$ring -max 650 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Scan chain ends
set_input_delay {*}$core -max 588 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 588 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Configuration and status handshakes
# Every path between the two clocks ends in a pwo_sync first stage or in a register that
# takes held data once the request is synchronized. One core period keeps the data ahead
# of the request, which is used at least two destination cycles after it arrives.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]

# Status and acknowledge back to the ring, bounded the same way
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]

# The clocks have no phase relation, so hold between them is not checked
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Likewise from the core to the ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
