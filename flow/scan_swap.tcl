# Scan flop swap
# scan_replace fails on ASAP7, so every DFFHQNx1 is rebuilt here as the
# SDFHx1 of the same Vt, under the same name and on the same nets. SI stays
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now SDFHx1"
