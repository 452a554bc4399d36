# deliberate test bug: the SI pin of the tenth flop back from scan_out[0] is
# left unconnected, so that its chain shifts only unknowns

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

set net [[$block findBTerm scan_out[0]] getNet]
set flops 0
while {$net != "NULL" && $flops < 10} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {$flops == 10} {
      break
    }
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {$flops < 10} {
  puts "no chain of ten flops behind scan_out\[0\]"
  exit 1
}
[$inst findITerm SI] disconnect
puts "[$inst getName]/SI disconnected"
write_db $::env(FAULT_DATABASE)
