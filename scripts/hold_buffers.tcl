# Hold buffers of a routed level, by what they guard
#
#   MLSE_DB=<level>.odb openroad -exit -no_splash -threads 1 scripts/hold_buffers.tcl
#
# Counts the buffers that the flow's hold repair inserted (named hold*,
# with any hierarchy before the name) and, for each, follows its output
# through further buffers and delay cells to the first cells that are
# neither: a register pin (D, SI, SE, ...), a hard macro's pin, other
# logic, or an output port. A buffer counts once under each kind it
# reaches. Prints one 'HOLD' line per kind, a 'HOLD total' line, 'HOLD
# unit' lines by the unit (first name in the hierarchy, or '(level)' for
# the level's own cells) and kind, and 'HOLD source' lines by what drives
# the buffer's chain (an input port, a macro's output, a register or
# other logic, by unit); fails when the
# database cannot be read or holds no instance at all.
#
# With MLSE_PATHS (a report file), MLSE_SDC and MLSE_SPEF, and run through
# the flow (make run RUN_SCRIPT=... CORNERS=fast, one corner a session),
# it also times the paths behind the buffers: for each kind, the worst
# hold path to every endpoint that a buffer reaches, with the clock branch
# and arrival of its launch and capture registers and the delay that the
# hold buffers add to it.

set timed [info exists ::env(MLSE_PATHS)]
if {$timed} {
  foreach name {MLSE_SDC MLSE_SPEF SCRIPTS_DIR CORNERS} {
    if {![info exists ::env($name)]} {
      puts "FAIL MLSE_PATHS needs $name"
      exit 1
    }
  }
  if {[llength $::env(CORNERS)] != 1} {
    puts "FAIL one corner a session, not '$::env(CORNERS)'"
    exit 1
  }
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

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
# What drives a hold buffer's chain: back through buffers and delay cells
# to the first other driver, an input port (by bus), a hard macro's output
# (by master and pin bus), a register (by unit) or other logic (by unit)
proc hold_source {inst} {
  for {set steps 0} {$steps < 1000} {incr steps} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return unconnected
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port eq "" ? "undriven" : "port:[regsub {\[.*} [$port getName] {}]"}]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      continue
    }
    set unit [expr {[string first / [$inst getName]] < 0 ? "(level)" : [lindex [split [$inst getName] /] 0]}]
    if {[$master isBlock]} {
      return "[$master getName]:[regsub {\[.*} [[$driver getMTerm] getName] {}]"
    } elseif {[$master isSequential]} {
      return "register:$unit"
    }
    return "logic:$unit"
  }
  return loop
}
set sources [dict create]
set tally [dict create]
set by_unit [dict create]
set guarded [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set frontier [list $inst]
  set kinds {}
  set units {}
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
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
          lappend next $sink
          incr steps
          continue
        } elseif {[$master isBlock]} {
          set kind "[$master getName]:[regsub {\[.*} $pin {}]"
        } elseif {[$master isSequential]} {
          set kind register:$pin
        } else {
          set kind logic
        }
        lappend kinds $kind
        set unit [expr {[string first / [$sink getName]] < 0 ? "(level)" : [lindex [split [$sink getName] /] 0]}]
        lappend units "$unit $kind"
        dict lappend guarded $kind "[$sink getName]/$pin"
      }
    }
    set frontier $next
  }
  foreach kind [lsort -unique $kinds] {
    dict incr tally $kind
  }
  dict incr sources [hold_source $inst]
  foreach unit [lsort -unique $units] {
    dict incr by_unit $unit
  }
}
foreach kind [lsort [dict keys $tally]] {
  puts [format "HOLD %-28s %6d" $kind [dict get $tally $kind]]
}
puts "HOLD total $total of [llength [$block getInsts]] instances"
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "HOLD unit %-40s %6d" $unit [dict get $by_unit $unit]]
}
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
  puts [format "HOLD source %-39s %6d" $source $count]
}
if {!$timed} {
  exit 0
}

# Timing at the session's corner, on the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(MLSE_SDC)
read_spef $::env(MLSE_SPEF)
set_cmd_units -time ps
set corner [lindex $::env(CORNERS) 0]
set out [open $::env(MLSE_PATHS) w]
puts $out "hold paths behind the hold buffers of [file tail $::env(MLSE_DB)] at $corner"

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Mid-point clock arrival at a register's or macro's clock pin
proc clock_pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      return $time
    }
  }
  return ""
}

# The branch a clock pin hangs on: the cell driving its net, and the
# nearest clock gate above it, else ungated
proc clock_branch {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set leaf ""
  set gate ungated
  for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {$leaf eq ""} {
      set leaf [get_full_name $cell]
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [regsub -all {\[[0-9]+\]|_[0-9]+\y} [get_full_name $cell] {[N]}]
      break
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return [list $leaf $gate]
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# Endpoints that each kind's buffers reach: the guarded pins themselves for
# registers and macros, the endpoints behind the logic otherwise
set excerpts {}
dict for {kind pins} $guarded {
  set endpoints {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {$kind eq "logic"} {
      foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        lappend endpoints [get_full_name $endpoint]
      }
    } else {
      lappend endpoints $name
    }
  }
  set endpoints [lsort -unique $endpoints]

  set rows {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set points [get_property $path points]
    set start [get_property $path startpoint]
    if {[string first / [get_full_name $start]] < 0} {
      continue
    }
    set first [clock_pin_of [get_cells -of_objects $start]]
    set capture_pin [clock_pin_of [get_cells -of_objects $pin]]
    if {$first eq "" || $capture_pin eq ""} {
      continue
    }
    set launch_arrival [clock_pin_arrival $first]
    set launch_branch [clock_branch $first]
    if {$launch_arrival eq ""} {
      continue
    }
    set capture_arrival [clock_pin_arrival $capture_pin]
    if {$capture_arrival eq ""} {
      continue
    }
    set capture_branch [clock_branch $capture_pin]
    set buffered 0.0
    set previous ""
    foreach point $points {
      set point_pin [get_property $point pin]
      set cell [get_full_name [get_cells -of_objects $point_pin]]
      if {[regexp {(^|/)hold[0-9]+$} $cell] && [get_property $point_pin direction] eq "output" && $previous ne ""} {
        set buffered [expr {$buffered + [get_property $point arrival] - $previous}]
      }
      set previous [get_property $point arrival]
    }
    set slack [get_property $path slack]
    lappend rows [list $name [expr {$capture_arrival - $launch_arrival}] $buffered $slack \
      $launch_arrival $capture_arrival {*}$launch_branch {*}$capture_branch]
  }
  if {![llength $rows]} {
    puts $out "\n$kind: no timed endpoint"
    continue
  }

  # Skew, buffer delay and branch pairs of the kind
  set skews [lsort -real [lmap row $rows {lindex $row 1}]]
  set delays [lmap row $rows {lindex $row 2}]
  set count [llength $rows]
  set positive 0
  foreach skew $skews {
    if {$skew > 0} {
      incr positive
    }
  }
  puts $out "\n$kind: $count endpoints"
  puts $out "  capture - launch clock arrival: median [picoseconds [lindex $skews [expr {$count / 2}]]] ps,\
max [picoseconds [lindex $skews end]] ps, later capture on $positive"
  puts $out "  hold buffer delay on the worst path: mean [format %.1f [expr {[tcl::mathop::+ {*}$delays] / $count}]] ps"
  set pairs {}
  foreach row $rows {
    set key "[lindex $row 7] -> [lindex $row 9]"
    dict lappend pairs $key [lindex $row 1]
  }
  set ranked {}
  dict for {key values} $pairs {
    lappend ranked [list [llength $values] $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  puts $out "  launch gate -> capture gate, endpoints, mean skew:"
  foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 7] {
    lassign $entry number key mean
    puts $out [format "    %-64s %6d %8s ps" $key $number [picoseconds $mean]]
  }
  puts $out "  most buffered endpoints (skew, buffer delay, slack, launch at, capture at, launch leaf, capture leaf):"
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 4] {
    lassign $row name skew buffered slack launch capture launch_leaf launch_gate capture_leaf capture_gate
    puts $out [format "    %-44s %7s %7.1f %7.1f %7s %7s  %s  %s" $name [picoseconds $skew] $buffered \
      $slack [picoseconds $launch] [picoseconds $capture] $launch_leaf $capture_leaf]
  }
  lappend excerpts [lindex [lsort -real -decreasing -index 2 $rows] 0 0]
}
close $out

# The most buffered path of each kind in full
foreach name $excerpts {
  report_checks -to [get_pins $name] -path_delay min -format full_clock_expanded -digits 1 >> $::env(MLSE_PATHS)
}
puts "HOLD paths: $::env(MLSE_PATHS)"
