# Copy of a database with every second standard cell turned to its SLVT twin (openroad)
read_db $::env(SLVT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set candidates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {^(.+)_ASAP7_75t_[RL]$} [$master getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  if {[incr candidates] % 2 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of $candidates cells to SLVT"
if {!$swapped} {
  error "no cell could be swapped"
}
write_db $::env(SLVT_COPY)
