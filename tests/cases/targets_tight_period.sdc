# Top functional constraints with 300 ps more setup uncertainty on clk, as if its period were 876 ps
source constraints/tain_pwo_func.sdc
set_clock_uncertainty -setup 335 [get_clocks clk]
