# One level's SDC read back in OpenSTA with its netlist and parasitics, one mode and corner

set design $::env(HANDOFF_DESIGN)
set sdc $::env(HANDOFF_SDC)
set original $::env(HANDOFF_ORIGINAL)
set figures $::env(HANDOFF_FIGURES)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no $file"
  }
}

# Netlist, libraries and parasitics
suppress_msg 1212
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Plain SDC: every command must be one that the writer emits, and the timer
# must read every line without a warning
set known {set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_drive set_load
  set_input_transition set_input_delay set_output_delay set_max_transition set_max_capacitance
  set_max_fanout set_fanout_load set_false_path set_multicycle_path set_max_delay set_min_delay
  set_clock_groups set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc
  set_sense set_clock_sense set_data_check set_clock_gating_check set_max_time_borrow
  set_min_pulse_width set_ideal_network set_ideal_latency set_ideal_transition group_path}
if {!$original} {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set command ""
  set start 0
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set start $number
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
    }
    append command $line \n
    if {![info complete $command] || [regexp {\\\n$} $command]} {
      continue
    }
    if {![regexp {^(\w+)} $command -> name] || $name ni $known} {
      fail "$sdc:$start: not a plain SDC command: [string trim [lindex [split $command \n] 0]]"
    }
    set command ""
  }
  if {$command ne ""} {
    fail "$sdc:$start: command not closed"
  }
}

# The committed SDC takes its port delays from at_mean_arrival of the
# sign-off command's SDC procedures. Without a database they cannot tell
# macros from registers, so in OpenSTA they would count the tiles' and the
# SRAMs' clock pins into the mean, as sign-off does not. They are given the
# level's macros each time they are sourced.
if {$original} {
  proc ::handoff_macros {command code result operation} {
    if {[info commands ::clock_arrival::macros] ne ""} {
      proc ::clock_arrival::macros {} { return $::env(HANDOFF_MACROS) }
    }
  }
  trace add execution source leave ::handoff_macros
}

set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {uplevel #0 [list source $sdc]} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$status} {
  fail "$sdc: $message"
}
if {!$original && [regexp -line {^(Warning|Error).*$} $said line]} {
  fail "$sdc: $line"
}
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

# Worst slack of the level, then at every port
proc picoseconds {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return -
  }
  return [format %.3f $value]
}

set out [open $figures w]
puts $out "worst\tsetup\t[picoseconds [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "worst\thold\t[picoseconds [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  if {[get_property $object direction] ni {input output}} {
    continue
  }
  puts $out "port\t$port\t[picoseconds [get_property $object slack_max]]\t[picoseconds [get_property $object slack_min]]"
}
close $out
puts "worst setup [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
