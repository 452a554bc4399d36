# deliberate test bug: u_tile_6 moved 1 um east, which widens its channel to
# u_tile_4 past 12 um

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set tile [$block findInst u_tile_6]
if {$tile == "NULL"} {
  puts "no u_tile_6"
  exit 1
}
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus FIRM
puts "u_tile_6 moved from $x $y to [$tile getLocation]"
write_db $::env(FAULT_DATABASE)
