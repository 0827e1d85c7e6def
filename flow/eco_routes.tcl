# Procedures that the ECO round and its retry sessions share

# Instances named by DRT-1231 in a route report
proc unreachable_instances {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set instances {}
  foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst ne "NULL"} {
      lappend instances $inst
    }
  }
  return $instances
}
proc destroy_instance_wires {instances} {
  set destroyed 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  return $destroyed
}
