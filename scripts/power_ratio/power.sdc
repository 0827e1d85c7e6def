# Clocks and boundary of the functional top, for power only (ps, fF)
# Port budgets are left out because power does not use them.

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
