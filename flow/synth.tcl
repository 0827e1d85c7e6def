# Synthesis of one level to ASAP7 gates at the slow corner
yosys -import

set design $::env(DESIGN)
set threads $::env(THREADS)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)

# Libraries
set logic_libs {}
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]

foreach lib [concat $logic_libs $flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]] {
  read_liberty -lib -overwrite $lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --threads $threads --top $design --ignore-assertions]
foreach module [split $::env(BLACKBOX)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# Kept registers
# A register whose net is marked keep in the RTL stays a register of its
# own. Synthesis merges registers with equal inputs, and a kept net alone
# does not stop it (the top's reset copies for each slice became one).
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} {t:$*dff*} %i
tee -q -o $::env(REPORTS_DIR)/synth_kept.txt select -list {t:$*dff*} a:keep %i

# Generic optimization
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Flops
# Only DFFHQNx1 has a scan twin (SDFHx1), so every other flop is kept out here.
# Enables and synchronous resets become logic in front of the flop.
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire -suffix _reg {t:$_DFF_P_}
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFASR*
opt_clean

# Logic mapping for the period at the slow corner
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
set constraints $::env(OUT_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
abc {*}$abc_args -constr $constraints -D $::env(CLOCK_PS)

# Netlist clean-up
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert

# Hardened blocks keep their default parameters, and OpenSTA reads none on
# an instance, so the overrides that elaboration left are dropped
foreach module [split $::env(BLACKBOX)] {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Outputs
set stat_args {}
foreach lib [concat $logic_libs $flop_lib] {
  lappend stat_args -liberty $lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} {
  lappend stat_args -liberty $platform/lib/NLDM/$macro.lib
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_DIR)/1_synth.v
