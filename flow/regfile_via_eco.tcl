# Register-file bar vias on a routed slice
# Slices routed before the grid's one-row landing (run c12 and earlier) keep
# two rows of bar cuts on a 96 nm M4 landing, which breaks M4.W.3 in the GDS
# (run t18). Their pins and wires stay, so a top placed on them can use the
# slice again. The generated via takes one row of cuts and a 72 nm landing,
# as the grid stage now builds it; nothing else in the database changes.
source flow/setup.tcl

read_db $out_dir/6_final.odb
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]

set changed 0
foreach via [$block getVias] {
  if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} continue
  set params [$via getViaParams]
  if {[$params getXCutSize] != 216 || [$params getNumCutRows] != 2} continue
  $params setNumCutRows 1
  $params setYBottomEnclosure 24
  $via setViaParams $params
  incr changed
}
if {$changed == 0} {
  error "regfile_via_eco: no two-row bar via onto M4"
}

# Every M4 landing an odd multiple of the 24 nm width
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} continue
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$height % 48 == 0} {
      error "regfile_via_eco: via [$via getName] lands on M4 [expr {$height / 1000.0}] um tall"
    }
  }
}
puts "regfile_via_eco: $changed via definitions now one row of cuts on a 72 nm M4 landing"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
