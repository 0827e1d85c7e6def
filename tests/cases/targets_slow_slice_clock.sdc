# Top functional constraints with every cell of u_slice5, its clock tree among them, three times slower late
source constraints/tain_pwo_func.sdc
set_timing_derate -late -cell_delay 3.0 [get_cells u_slice5/*]
