# Verilog netlist of a placed database, for simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The scan swap names each tie cell after its net, which Verilog does not
# allow in one scope, so such instances are renamed here. The database on
# disk is not written back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] != "NULL"} {
    $inst rename "${name}_cell"
  }
}

write_verilog $::env(SCAN_NETLIST)
