# Bump feed points of the top, from its power grid
source flow/setup.tcl
read_db $out_dir/3_pdn.odb
source scripts/bump_sources.tcl
