# deliberate test bug: the tenth flop back from the first scan_out port with
# ten flops of the level's own is taken out of its chain, its successor's SI
# joined to the flop's own SI net

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}

# Walk each chain back from its port, through buffers and inverters
set flop ""
foreach port [lsort -dictionary $ports] {
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set successor ""
  while {$net != "NULL" && $flops < 10} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[incr flops] == 10} {
        set flop $inst
        break
      }
      set successor $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$flop ne "" && $successor ne ""} {
    break
  }
  set flop ""
}
if {$flop eq ""} {
  puts "no chain with ten flops of the level's own"
  exit 1
}

# Only a direct QN to SI link is cut
set scan_input [$successor findITerm SI]
if {[$scan_input getNet] != [[$flop findITerm QN] getNet]} {
  puts "[$flop getName] reaches [$successor getName] through other cells"
  exit 1
}
$scan_input disconnect
$scan_input connect [[$flop findITerm SI] getNet]

puts "$port: [$flop getName] bypassed, [$successor getName]/SI now on [[[$flop findITerm SI] getNet] getName]"
write_db $::env(FAULT_DATABASE)
