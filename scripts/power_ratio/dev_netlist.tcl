# Netlist and placement-estimated parasitics of a placed database, for trials before routing
set platform $::env(PLATFORM_DIR)
suppress_message STA 1212
read_db $::env(PLACED_DB)

foreach vt {R L SL} {
  foreach group {AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 SIMPLE_RVT_TT_nldm_211120 SEQ_RVT_TT_nldm_220123} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list RVT ${vt}VT] $group].lib[expr {[string match SEQ* $group] ? "" : ".gz"}]
  }
}
foreach master {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
if {[info exists ::env(SLICE_LIBERTY)]} {
  read_liberty $::env(SLICE_LIBERTY)
}

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
write_verilog $::env(OUT_VERILOG)
