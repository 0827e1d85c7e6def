# Slice scan inputs reach only unselected SI pins with scan_en held low
read_db $::env(PROOF_DB)
foreach lib [glob $::env(LIB_DIR)/*SS*.lib] {
  read_liberty $lib
}
set value [expr {[info exists ::env(SCAN_EN_VALUE)] ? $::env(SCAN_EN_VALUE) : 0}]

# Fanout of scan_en before the case analysis stops it
set enable_fanout [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
  dict set enable_fanout [get_full_name $pin] 1
}
set_case_analysis $value [get_ports scan_en]

set status 0
set held 0
set ends [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]
foreach pin $ends {
  set name [get_full_name $pin]
  if {![string match */SI $name]} {
    puts "FAIL  scan_in reaches $name, which is no SI pin"
    set status 1
    continue
  }
  set enable [string range $name 0 end-2]SE
  set logic [sta::pin_sim_logic_value [get_pins $enable]]
  if {![dict exists $enable_fanout $enable] || $logic ne "0"} {
    puts "FAIL  $enable is $logic with scan_en at $value"
    set status 1
    continue
  }
  incr held
}
if {$held == 0} {
  puts "FAIL  no scan_in endpoint found"
  set status 1
}
if {$status == 0} {
  puts "PASS  scan_in reaches [llength $ends] SI pins, each with SE at 0 from scan_en"
}
exit $status
