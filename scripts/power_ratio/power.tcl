# Standard-cell and SRAM power of the flat top for one bench run
set platform $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)
file mkdir $out
suppress_msg 1212

# Seconds since the start, after each step
set started [clock seconds]
proc elapsed {step} {
  puts "elapsed $step [expr {[clock seconds] - $::started}] s"
}

# Typical corner, every threshold voltage, and the SRAMs
foreach vt {R L SL} {
  foreach group {AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz
                 SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list RVT ${vt}VT] $group]
  }
}
foreach master {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Flat netlist: the top and every slice
foreach netlist [list $::env(POWER_TOP_NETLIST) $::env(POWER_SLICE_NETLIST)] {
  if {![file readable $netlist]} {
    puts "FAIL  netlist $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design tain_pwo
read_sdc [file dirname [info script]]/power.sdc
elapsed link

# Parasitics of both levels, or none when both are given as empty
set slices {}
foreach inst [get_cells -hierarchical u_slice*] {
  if {[get_property $inst ref_name] eq "pwo_slice"} {
    lappend slices [get_full_name $inst]
  }
}
set report [open $out/figures.txt w]
puts $report "slices [llength $slices]"
if {$::env(POWER_TOP_SPEF) eq "" && $::env(POWER_SLICE_SPEF) eq ""} {
  puts $report "parasitics none"
} else {
  foreach spef [list $::env(POWER_TOP_SPEF) $::env(POWER_SLICE_SPEF)] {
    if {![file readable $spef]} {
      puts "FAIL  parasitics $spef are missing"
      exit 1
    }
  }
  read_spef $::env(POWER_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(POWER_SLICE_SPEF)
  }
  puts $report "parasitics read"
}
report_parasitic_annotation > $out/parasitics.txt
elapsed parasitics

# Leaf cells that no Liberty describes, other than taps
set unlinked 0
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""
      && ![string match TAPCELL* [get_property $inst ref_name]]} {
    incr unlinked
  }
}
puts $report "unlinked_cells $unlinked"

# Activity of the run
if {![file readable $::env(POWER_SAIF)]} {
  puts "FAIL  activity $::env(POWER_SAIF) is missing"
  exit 1
}
read_saif -scope tain_pwo $::env(POWER_SAIF)
if {[info exists ::env(POWER_ACTIVITY_EDIT)] && $::env(POWER_ACTIVITY_EDIT) ne ""} {
  source $::env(POWER_ACTIVITY_EDIT)
  puts $report "activity_edit $::env(POWER_ACTIVITY_EDIT)"
}
report_activity_annotation > $out/annotation.txt
elapsed activity

# Power of the whole design and of the SRAMs alone
report_power -format json -digits 6 > $out/design.json
report_power -format json -digits 6 -instances [get_cells -hierarchical -filter "ref_name =~ fake*"] > $out/srams.json
elapsed power

# Clock gates and register clock pins as the power analysis sees them
set clock_density [lindex [get_property [get_ports clk] activity] 0]
puts $report "clock_density $clock_density"
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gclk [get_pins -of_objects $inst -filter "direction == output"]
  puts $report "gate [get_full_name $inst] [get_property $gclk activity]"
}
set registers 0
set full_rate 0
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[lindex [get_property $pin activity] 0] >= 0.9 * $clock_density} {
    incr full_rate
  }
}
puts $report "register_clock_pins $registers"
puts $report "register_clock_pins_full_rate $full_rate"
close $report
elapsed gates
