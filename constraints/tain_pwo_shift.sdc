# Tain-PWO top level, scan shift mode (ps, fF)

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

# Reference for port budgets
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# Chain ends
set_input_delay {*}$shift -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Functional ports
set other_inputs [get_ports -filter "direction == input" {rp* llc*}]
lappend other_inputs {*}[get_ports ring_in*]
set_input_delay {*}$shift -max 4000 $other_inputs
set_input_delay {*}$shift -min 0 $other_inputs
set other_outputs [get_ports -filter "direction == output" {rp* llc* ring_out*}]
set_output_delay {*}$shift -max 4000 $other_outputs
set_output_delay {*}$shift -min 0 $other_outputs

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stage of their pwo_sync, and one core period
# keeps that wire short.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]

# They change at any time, so they have no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
