# Home slice, scan shift mode (ps, fF)

# Shift clock
# The chains run through core and ring registers alike, so one shift clock is declared on both clock ports
create_clock -name clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is high for the whole shift, which selects SI on every scan flop
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Design rules
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

# 60 ps at the typical corner, held at every corner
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
set shift [at_mean_arrival clk]

# Chain input
# The top's lockup latch passes the chain on at the falling edge (5000 ps), plus the latch and its wire
set_input_delay {*}$shift -max 6000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]

# Chain output
set_output_delay {*}$shift -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Functional ports
# The spine inputs come from registers of the top, which shift on the same test
# clock, so their earliest change is a register's clock to output at the fast corner
# here too, taken as 40 ps as in functional mode (run c10: -30.3 ps of shift hold
# from bus0_data at 0 ps).
set spine_inputs [get_ports {bus0_* bus1_* rel_ptr* rst_n}]
set_input_delay {*}$shift -max 4000 $spine_inputs
set_input_delay {*}$shift -min 40 $spine_inputs
set other_inputs [get_ports {ring_in* ring_rst_n}]
lappend other_inputs {*}[get_ports -filter "direction == input" llc_*]
set_input_delay {*}$shift -max 4000 $other_inputs
set_input_delay {*}$shift -min 0 $other_inputs
set other_outputs [get_ports {ack_vec* queue_credit* ring_out*}]
lappend other_outputs {*}[get_ports -filter "direction == output" llc_*]
set_output_delay {*}$shift -max 4000 $other_outputs
set_output_delay {*}$shift -min 0 $other_outputs
