# Plain SDC of one level, mode and corner, from the routed database

set level $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sources [lmap file $::env(HANDOFF_SDC) { file normalize $file }]
set output $::env(HANDOFF_OUTPUT)
file delete -force $output

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF) $sources] {
  if {![file readable $file]} {
    fail "no $file"
  }
}

# Layout, libraries and parasitics of the corner
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set_cmd_units -time ps -capacitance fF

# Every SDC command is recorded with its arguments and the line that called
# it, so that the plain file keeps the original's order and comments. Only
# calls from the SDC files themselves count, not those of procedures that
# they source.
namespace eval ::plain {
  variable calls {}
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
    set_data_check set_clock_gating_check set_max_time_borrow set_min_pulse_width set_ideal_network
    set_ideal_latency set_ideal_transition group_path}
  variable settings {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_drive set_load
    set_input_transition set_input_delay set_output_delay set_max_transition set_max_capacitance
    set_max_fanout set_fanout_load set_max_area set_operating_conditions set_wire_load_model
    set_resistance set_port_fanout_number}
}
set ::plain::sources $sources

proc ::plain::site {} {
  for {set depth [expr {[info frame] - 2}]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] ne "source"} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file in $::plain::sources} {
      return [list $file [dict get $frame line]]
    }
    return {}
  }
  return {}
}

proc ::plain::wrap {command} {
  set origin [namespace origin ::$command]
  if {$origin eq "::$command"} {
    rename ::$command [set origin ::plain::real_$command]
  } else {
    rename ::$command {}
  }
  proc ::$command {args} [format {
    set site [::plain::site]
    if {[llength $site]} {
      lappend ::plain::calls [list %s $site $args]
    }
    tailcall %s {*}$args
  } $command $origin]
}

foreach command [concat $::plain::exceptions $::plain::settings] {
  if {[llength [info commands ::$command]]} {
    ::plain::wrap $command
  }
}

# Constraints as sign-off reads them, with the clock tree built
set ::clock_tree_built 1
foreach file $sources {
  if {[catch {uplevel #0 [list source $file]} message]} {
    fail "$file: $message"
  }
}
set recorded [llength $::plain::calls]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A set_load made after the parasitics is timed wrongly until they are read again
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Whatever the timer holds must have come from a recorded call
set raw [file rootname $output].raw
write_sdc -no_timestamp -digits 6 $raw
set held {}
set stream [open $raw]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\w+)} $line -> name] && $name ne "current_design"} {
    dict set held $name 1
  }
}
close $stream
file delete $raw
set called [lsort -unique [lmap call [lrange $::plain::calls 0 $recorded-1] { lindex $call 0 }]]
foreach name [dict keys $held] {
  if {$name ni $called && $name ne "set_propagated_clock"} {
    fail "the timer holds $name, which no SDC line set where the writer could see it"
  }
}

# Clock arrival at a reference pin: the latest clock path for -max, the
# earliest for -min, from the clock's edge
proc ::plain::arrival {pin clock side edge} {
  set mark [expr {$edge eq "fall" ? "v" : "^"}]
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name at]} {
        continue
      }
      if {$name ne $clock || $at ne $mark} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      lappend found $time
    }
    $paths finish
  }
  if {![llength $found]} {
    fail "no propagated arrival of $clock at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc ::plain::number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Ports by name, with a whole bus written as name[*]
proc ::plain::port_names {ports} {
  set names [lmap port $ports { get_full_name $port }]
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    }
  }
  set written {}
  set done {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      if {[dict exists $done $bus]} {
        continue
      }
      set all [get_ports -quiet "$bus\[*\]"]
      if {[llength $all] == [llength [lsort -unique [dict get $buses $bus]]]} {
        dict set done $bus 1
        lappend written "$bus\[*\]"
        continue
      }
    }
    lappend written $name
  }
  return $written
}

# One argument as SDC text: numbers as they are, objects by name
proc ::plain::word {value} {
  if {[string is double -strict $value]} {
    return [number $value]
  }
  set objects {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return [list $value]
    }
    lappend objects $type $item
  }
  if {![llength $objects]} {
    return [list $value]
  }
  set groups {}
  foreach {type object} $objects {
    if {$type eq "Port" && [get_property $object direction] in {power ground}} {
      continue
    }
    dict lappend groups $type $object
  }
  set parts {}
  dict for {type list} $groups {
    switch $type {
      Port { set names [port_names $list]; set getter get_ports }
      Pin { set names [lmap item $list { get_full_name $item }]; set getter get_pins }
      Instance { set names [lmap item $list { get_full_name $item }]; set getter get_cells }
      Net { set names [lmap item $list { get_full_name $item }]; set getter get_nets }
      Clock { set names [lmap item $list { get_name $item }]; set getter get_clocks }
      LibertyCell { set names [lmap item $list { string cat */ [get_name $item] }]; set getter get_lib_cells }
      LibertyPort { set names [lmap item $list { get_full_name $item }]; set getter get_lib_pins }
      default { fail "cannot name a $type in an SDC" }
    }
    set names [lsort -unique -dictionary $names]
    if {[llength $names] == 1 && [regexp {^[\w/.]+$} [lindex $names 0]]} {
      lappend parts "\[$getter [lindex $names 0]\]"
    } else {
      lappend parts "\[$getter {[join $names { }]}\]"
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts { }]\]"
}

# A port delay against a reference pin becomes a plain number against the
# clock at the clock port, with the pin's clock arrival added for inputs and
# taken off for outputs
proc ::plain::port_delay {command arguments} {
  set flags {}
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {![dict exists $options -reference_pin]} {
    return [list [list {} $arguments]]
  }
  if {[llength $positional] != 2 || ![dict exists $options -clock]} {
    fail "$command $arguments: cannot read it"
  }
  lassign $positional delay ports
  set clock [dict get $options -clock]
  if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
    set clock [get_name $clock]
  }
  set pin [dict get $options -reference_pin]
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  set sides {}
  if {"-max" in $flags} { lappend sides max }
  if {"-min" in $flags} { lappend sides min }
  if {![llength $sides]} { set sides {max min} }
  set flags [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set written {}
  foreach side $sides {
    set arrival [arrival $pin $clock $side $edge]
    set direction [expr {$command eq "set_input_delay" ? "after" : "before"}]
    set timing [expr {$side eq "max" ? "late" : "early"}]
    set note "[number $delay] ps $direction $clock at the register nearest its mean arrival ([number $arrival] ps, $timing)"
    lappend written [list $note [concat -clock [list $clock] $flags -$side [expr {$delay + $sign * $arrival}] [list $ports]]]
  }
  return $written
}

# Comment lines of a source file right above a line, or right after the
# command that starts there
proc ::plain::comments {file line after} {
  variable text
  if {![info exists text($file)]} {
    set stream [open $file]
    set text($file) [split [read $stream] \n]
    close $stream
  }
  set lines $text($file)
  set found {}
  if {!$after} {
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
      set content [string trim [lindex $lines $index]]
      if {![string match #* $content]} {
        break
      }
      set found [linsert $found 0 $content]
    }
    return $found
  }
  set index [expr {$line - 1}]
  set command [lindex $lines $index]
  while {![info complete "$command\n"] && $index < [llength $lines]} {
    append command \n [lindex $lines [incr index]]
  }
  for {incr index} {$index < [llength $lines]} {incr index} {
    set content [string trim [lindex $lines $index]]
    if {![string match #* $content]} {
      break
    }
    lappend found $content
  }
  return $found
}

# The label of the paragraph that holds a line: the comment lines above it
# and above any plain Tcl that prepares the command, up to the line of the
# previous SDC command
proc ::plain::label {file line} {
  variable text
  variable command_lines
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set content [string trim [lindex $text($file) $index]]
    if {[dict exists $command_lines $file:[expr {$index + 1}]]} {
      return {}
    }
    if {[string match #* $content]} {
      set end $index
      while {$index > 0 && [string match #* [string trim [lindex $text($file) $index-1]]]} {
        incr index -1
      }
      return [list [expr {$index + 1}] [lmap content [lrange $text($file) $index $end] { string trim $content }]]
    }
  }
  return {}
}

proc ::plain::blank_before {file line previous} {
  variable text
  if {![llength $previous] || [lindex $previous 0] ne $file} {
    return 1
  }
  set from [lindex $previous 1]
  if {$line <= $from} {
    return 0
  }
  foreach content [lrange $text($file) $from [expr {$line - 2}]] {
    if {[string trim $content] eq ""} {
      return 1
    }
  }
  return 0
}

# Commands longer than a line continue on the next, and a long list of
# names runs on inside its braces
proc ::plain::command_text {words} {
  set lines {}
  set current ""
  foreach word $words {
    if {$current ne "" && [string length "$current $word"] > 100} {
      if {[regexp {^\[(get_\w+) \{(.*)\}\]$} $word -> getter names]} {
        set current "$current \[$getter \{[lindex $names 0]"
        foreach name [lrange $names 1 end] {
          if {[string length "$current $name"] > 100} {
            lappend lines $current
            set current "   "
          }
          set current "$current $name"
        }
        set current "$current\}\]"
        continue
      }
      lappend lines "$current \\"
      set current "   "
    }
    set current [expr {$current eq "" ? $word : "$current $word"}]
  }
  lappend lines $current
  return [join $lines \n]
}

# The plain file
set root [file normalize [file join [file dirname [info script]] ../..]]
set names [lmap file $sources { string map [list $root/ {}] $file }]
set body {}
lappend body "# $level, $mode mode, $corner corner (ps, fF), from [join $names {, }]"
lappend body "# Port delays count from the clock edge at the clock port and include the"
lappend body "# mean clock arrival at the registers at this corner, so they hold for the"
lappend body "# $corner corner only."
lappend body ""
lappend body "set_units -time ps -capacitance fF"

set ::plain::command_lines {}
foreach call [lrange $::plain::calls 0 $recorded-1] {
  dict set ::plain::command_lines [join [lindex $call 1] :] 1
}
set previous {}
set shown {}
set missing {}
foreach call [lrange $::plain::calls 0 $recorded-1] {
  lassign $call command site arguments
  lassign $site file line
  set above [::plain::comments $file $line 0]
  set reason $above
  if {$command in $::plain::exceptions && ![llength $reason]} {
    set reason [::plain::comments $file $line 1]
    if {![llength $reason]} {
      lappend missing "[string map [list $root/ {}] $file]:$line $command"
    }
  }
  if {[::plain::blank_before $file $line $previous]} {
    lappend body ""
  }
  lassign [::plain::label $file $line] start label
  if {[llength $label] && ![dict exists $shown $file:$start]} {
    lappend body {*}$label
    dict set shown $file:$start 1
  }
  set written [list [list {} $arguments]]
  if {$command in {set_input_delay set_output_delay}} {
    set written [::plain::port_delay $command $arguments]
  }
  foreach item $written {
    lassign $item note words
    if {$note ne ""} {
      lappend body "# $note"
    }
    lappend body [::plain::command_text [concat $command [lmap word $words { ::plain::word $word }]]]
  }
  if {$command in $::plain::exceptions && ![llength $above] && [llength $reason]} {
    lappend body {*}$reason
  }
  set previous $site
}

# Clocks as sign-off times them
lappend body "" "# Clocks after the tree"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend body "set_propagated_clock \[get_clocks [list [get_name $clock]]\]"
  }
}

if {[llength $missing]} {
  fail "exceptions without a written reason: [join $missing {, }]"
}

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join $body \n]
close $stream
puts "wrote $output ([llength [split [join $body \n] \n]] lines, $recorded SDC commands)"
