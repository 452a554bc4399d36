# Hold buffers of a routed level, by what they guard
#
#   MLSE_DB=<level>.odb openroad -exit -no_splash -threads 1 scripts/hold_buffers.tcl
#
# Counts the buffers that the flow's hold repair inserted (named hold*,
# with any hierarchy before the name) and, for each, follows its output
# through further buffers to the first cells that are not buffers: a
# register pin (D, SI, SE, ...), a hard macro's pin, other logic, or an
# output port. A buffer counts once under each kind it reaches. Prints
# one 'HOLD' line per kind and a 'HOLD total' line; fails when the
# database cannot be read or holds no instance at all.

if {![info exists ::env(MLSE_DB)] || ![file exists $::env(MLSE_DB)]} {
  puts "FAIL no database in MLSE_DB"
  exit 1
}
read_db $::env(MLSE_DB)
set block [ord::get_db_block]
if {![llength [$block getInsts]]} {
  puts "FAIL $::env(MLSE_DB) holds no instance"
  exit 1
}
set tally [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set frontier [list $inst]
  set kinds {}
  set steps 0
  while {[llength $frontier] && $steps < 1000} {
    set next {}
    foreach buffer $frontier {
      set output [$buffer findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]]} {
        lappend kinds port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set master [$sink getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* [$master getName]]} {
          lappend next $sink
          incr steps
        } elseif {[$master isBlock]} {
          lappend kinds "[$master getName]:[regsub {\[.*} $pin {}]"
        } elseif {[$master isSequential]} {
          lappend kinds register:$pin
        } else {
          lappend kinds logic
        }
      }
    }
    set frontier $next
  }
  foreach kind [lsort -unique $kinds] {
    dict incr tally $kind
  }
}
foreach kind [lsort [dict keys $tally]] {
  puts [format "HOLD %-28s %6d" $kind [dict get $tally $kind]]
}
puts "HOLD total $total of [llength [$block getInsts]] instances"
