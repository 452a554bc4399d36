# deliberate test bug: the chain from scan_in[1] appended to the chain from
# scan_in[0], and scan_out[1] fed straight from scan_in[1], so that the first
# chain is longer than 800 flops while the level's flops still fit its chains

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# First flop of a chain and the driver of its scan output, each found through
# buffers and inverters
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set found [first_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc port_buffer {port} {
  set driver [[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput]
  return [$driver getInst]
}

set head [first_flop [[$block findBTerm "scan_in\[1\]"] getNet]]
set first_out [port_buffer "scan_out\[0\]"]
set second_out [port_buffer "scan_out\[1\]"]
if {$head eq "" || ![regexp {^BUF} [[$first_out getMaster] getName]] ||
    ![regexp {^BUF} [[$second_out getMaster] getName]]} {
  puts "chains 0 and 1 are not in the stitched form"
  exit 1
}

# The tail of chain 0 now feeds the head of chain 1, and chain 1's tail the
# first port
set tail_zero [[$first_out findITerm A] getNet]
set tail_one [[$second_out findITerm A] getNet]
set scan_input [$head findITerm SI]
set head_net [$scan_input getNet]
$scan_input disconnect
$scan_input connect $tail_zero
[$first_out findITerm A] disconnect
[$first_out findITerm A] connect $tail_one
[$second_out findITerm A] disconnect
[$second_out findITerm A] connect $head_net

puts "chain 1 from [$head getName] joined behind chain 0, scan_out\[1\] fed from [$head_net getName]"
write_db $::env(FAULT_DATABASE)
