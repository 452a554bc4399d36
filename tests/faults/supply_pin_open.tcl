# deliberate test bug: the VDD pin of one standard cell taken off its net

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] != "NULL"} {
      $iterm disconnect
      puts "[$inst getName]/[[$iterm getMTerm] getName] disconnected"
      write_db $::env(FAULT_DATABASE)
      exit 0
    }
  }
}
puts "no standard cell with a connected supply pin"
exit 1
