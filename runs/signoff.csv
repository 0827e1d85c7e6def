name,figure,value
pwo_slice,bench_steady_end_ns,2902.96
pwo_slice,bench_steady_start_ns,550.956
pwo_slice,bench_writes_per_kcycle,1997
pwo_slice,cell_area_um2,7855.75
pwo_slice,core_area_um2,20588.4
pwo_slice,die_area_um2,21275.1
pwo_slice,excepted_endpoints,50
pwo_slice,exceptions,6
pwo_slice,hold_slack_ns,0.005396
pwo_slice,max_delays_ns,1.176
pwo_slice,period_ns,1.176
pwo_slice,power_mw,33.6082
pwo_slice,setup_slack_ns,0.006536
pwo_slice,synth_cells,41081
pwo_slice,timed_endpoints,84181
pwo_slice,wire_length_um,528099
tain_pwo,bench_steady_end_ns,2902.96
tain_pwo,bench_steady_start_ns,550.956
tain_pwo,bench_writes_per_kcycle,1997
tain_pwo,cell_area_um2,9026.89
tain_pwo,core_area_um2,263795
tain_pwo,die_area_um2,266350
tain_pwo,excepted_endpoints,141
tain_pwo,exceptions,14
tain_pwo,hold_slack_ns,0.002136
tain_pwo,max_delays_ns,11.176
tain_pwo,period_ns,1.176
tain_pwo,power_mw,324.885
tain_pwo,setup_slack_ns,0.007123
tain_pwo,synth_cells,15752
tain_pwo,timed_endpoints,96150
tain_pwo,wire_length_um,1.84813e+06
