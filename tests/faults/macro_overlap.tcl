# deliberate test bug: the second feeder SRAM moved 10 um north, onto the first

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set sram [$block findInst u_feeder_1/u_ram]
if {$sram == "NULL"} {
  puts "no u_feeder_1/u_ram"
  exit 1
}
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
$sram setPlacementStatus FIRM
puts "u_feeder_1/u_ram moved from $x $y to [$sram getLocation]"
write_db $::env(FAULT_DATABASE)
