# Copy of the top with u_slice2 moved 10 um east, which widens its west channel past 12 um (openroad)
read_db $::env(CHANNELS_SOURCE)
set block [ord::get_db_block]
set slice [$block findInst u_slice2]
if {$slice eq "NULL"} {
  error "no u_slice2 in $::env(CHANNELS_SOURCE)"
}
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$slice setPlacementStatus FIRM
write_db $::env(CHANNELS_COPY)
