# Detailed route of either level
source flow/setup.tcl

read_db $out_dir/6_grt.odb
set top_layer [expr {$design eq "pwo_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $reports/6_route_drc.rpt -save_guide_updates -verbose 1

# Antennas after routing, then fill
utl::teeFileBegin $reports/6_route_antenna.txt
check_antennas -verbose
utl::teeFileEnd
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $out_dir/6_route.odb
