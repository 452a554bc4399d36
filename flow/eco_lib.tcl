# ECO rounds on a routed database: the procedures that flow/eco.tcl (the
# top's ECO variant) and flow/post_route.tcl (the tile's detailed-route
# hook) share. The database and the SDC are loaded by the caller.
#
#   clock rounds   the clock slew repair on clock pins over
#                  MLSE_ECO_SLEW_TARGET at SS, then the level's own clock
#                  work (MLSE_ECO_CLOCK_TCL), until neither has anything to
#                  do or MLSE_ECO_ROUNDS have run
#   timing round   setup and hold repair on the clock as built
#
# Every round works on parasitics extracted from the routed wires, so that
# the clock is judged as sign-off will judge it, and every edit is routed
# before the next round measures. The nets of new, resized, moved and
# reconnected cells are rerouted, or every net (MLSE_ECO_REROUTE = all), and
# routing must end with no violation.

source $::env(MLSE_ROOT)/flow/clock_slew.tcl
source $::env(MLSE_ROOT)/flow/eco_route.tcl
set ::eco_block [ord::get_db_block]
set ::eco_rounds [expr {[info exists ::env(MLSE_ECO_ROUNDS)] ? $::env(MLSE_ECO_ROUNDS) : 3}]
set ::eco_slew_target [expr {[info exists ::env(MLSE_ECO_SLEW_TARGET)] ? $::env(MLSE_ECO_SLEW_TARGET) : 38}]
set ::eco_hold_margin [expr {[info exists ::env(MLSE_ECO_HOLD_MARGIN)] ? $::env(MLSE_ECO_HOLD_MARGIN) : 5}]
set ::eco_timing_passes [expr {[info exists ::env(MLSE_ECO_TIMING_PASSES)] ? $::env(MLSE_ECO_TIMING_PASSES) : 2}]
# Changed nets only, or every net (MLSE_ECO_REROUTE = all)
set ::eco_reroute [expr {[info exists ::env(MLSE_ECO_REROUTE)] ? $::env(MLSE_ECO_REROUTE) : "changed"}]
# The session's log, which detailed routing's messages are read back from
if {![info exists ::eco_log]} {
  set ::eco_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}

# Parasitics from the routed wires, for every corner, extracted from the
# database as it stands in a session of its own (flow/extract.tcl)
proc eco_extract {label} {
  set db $::env(RESULTS_DIR)/eco_$label.odb
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_db $db
  set ::env(MLSE_EXTRACT_DB) $db
  set ::env(MLSE_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::env(MLSE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  file delete $db
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # The SDC again, so that its mean arrivals and the reference registers
  # of the port delays are those of the tree as it now stands. Top run 7's
  # ECO kept the ones chosen before its clock rounds and read +0.4 ps of
  # hold where sign-off read -2.4 ps (scan_in[1] into u_tile_0).
  set ::clock_tree_built 1
  source $::env(MLSE_SDC)
  report_parasitic_annotation
  utl::info FLW 965 "eco $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# What each cell is and where, and what its pins connect to, so that a
# round reroutes exactly what it changed
proc eco_snapshot {} {
  set state {}
  foreach inst [$::eco_block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

proc eco_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Buffers left driving nothing by the level's clock work, taken out
# chain by chain back to a net that still has a load
set ::eco_unloaded {}

proc eco_remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
    # The net that fed the buffer has lost a pin, and its wire still runs
    # to where the pin was
    if {$net ne "NULL"} {
      lappend ::eco_pin_lost [$net getName]
    }
  }
  return $removed
}

# Returns the names of the nets that fed a removed buffer and are left
proc eco_remove_pending {label} {
  set removed 0
  set ::eco_pin_lost {}
  foreach net $::eco_unloaded {
    incr removed [eco_remove_unloaded $net]
  }
  set ::eco_unloaded {}
  if {$removed} {
    utl::info FLW 969 "eco $label: $removed buffers that drove nothing taken out"
  }
  set left {}
  foreach name [lsort -unique $::eco_pin_lost] {
    if {[$::eco_block findNet $name] ne "NULL"} {
      lappend left $name
    }
  }
  return $left
}

# Legalize the changed cells around the others, then reroute every net on
# a changed cell and every net that lost a pin
proc eco_route {before label} {
  set changed 0
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} {
      incr changed
    }
  }
  if {!$changed} {
    global_route -end_incremental
    utl::info FLW 961 "eco $label: nothing changed, nothing rerouted"
    return 0
  }
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 0] eq [list [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  set cells {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    set now [eco_state $inst]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} {
        continue
      }
      # A pin that moved to another net leaves a gap in the old one
      foreach old [lindex $was 3] {
        if {$old ne ""} {
          dict set touched $old 1
        }
      }
    }
    lappend cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  if {$::eco_reroute eq "all"} {
    global_route -end_incremental
    eco_remove_pending $label
    eco_route_all $label
    return $changed
  }

  set names {}
  foreach name [dict keys $touched] {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names $name
    }
  }
  global_route -end_incremental
  # A net that fed a removed buffer is routed again too: in top run 8 one
  # kept its wire to the removed buffer's pin, whose M1 landing then broke
  # the minimum area and the spacing to the filler put in its place.
  foreach name [eco_remove_pending $label] {
    set net [$::eco_block findNet $name]
    if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Every other net that has lost its wire is routed too. In tile run 8,
  # 23 nets whose cells had not changed were left without a wire, and the
  # stage stopped on unrouted nets.
  set listed {}
  foreach name $names {
    dict set listed $name 1
  }
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $listed [$net getName]]
        || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }

  # Only these nets are routed, in a session of its own, and every other
  # wire stays as it is (flow/eco_route.tcl)
  eco_route_nets $names $cells $label
  return $changed
}

# One detailed routing pass: empty when clean, else why and the nets to
# take up
proc eco_detailed_route {label} {
  set report $::env(REPORTS_DIR)/eco_route_drc_$label.rpt
  if {![file exists $::eco_log]} {
    error "eco $label: no log at $::eco_log to read detailed routing's messages from"
  }
  set log_start [file size $::eco_log]
  file delete $report
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    set log [open $::eco_log]
    seek $log $log_start
    set text [read $log]
    close $log
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error $message
    }
    set nets {}
    foreach {match pin} $pins {
      set inst [$::eco_block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          lappend nets [$iterm getNet]
        }
      }
    }
    return [list "stopped on DRT-1231 at [expr {[llength $pins] / 2}] pins" $nets]
  }
  if {![file exists $report]} {
    error "eco $label: detailed routing wrote no violation report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all {violation type:} $text]
  utl::info FLW 967 "eco $label: detailed routing ended with $violations violations"
  if {!$violations} {
    return ""
  }
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets [$::eco_block findNet [string map {\\ ""} $name]]
  }
  return [list "ended with $violations violations" $nets]
}

# Every signal and clock wire taken up and routed anew from a fresh global
# route. At the top this converged where routing only the changed nets
# did not: top run 2's ECO ended with 93 violations (36 shorts) that it
# left unchecked, and a trial with the clock rounds stalled at 170, among
# the clock nets' doubled spacing near the SRAM pins.
proc eco_route_all {label} {
  set count 0
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 968 "eco $label: every wire taken up ($count nets), routed anew"
  set arguments [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -verbose"}]
  global_route {*}$arguments -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$label.rpt
  set result [eco_detailed_route ${label}_all]
  if {$result ne ""} {
    error "eco $label: detailed routing of every net [lindex $result 0]"
  }
}

# A level's own clock work: MLSE_ECO_CLOCK_TCL defines eco_level_clocks,
# which makes its edits on the extracted layout and returns how many
proc eco_level_clocks {round} {
  return 0
}
proc eco_level_report {} {
}
if {[info exists ::env(MLSE_ECO_CLOCK_TCL)]} {
  source $::env(MLSE_ECO_CLOCK_TCL)
}

# Clock rounds, then the timing round, then the final figures
proc eco_rounds {} {
  for {set round 0} {$round < $::eco_rounds} {incr round} {
    eco_extract clock_$round
    set before [eco_snapshot]
    global_route -start_incremental
    repair_clock_slew $::eco_slew_target -extracted eco_clock_slew_$round 1
    set edits [eco_level_clocks $round]
    set changed [eco_route $before clock_$round]
    utl::info FLW 966 "eco clock round $round: $changed cells changed, level edits $edits"
    if {!$changed} {
      break
    }
  }

  # Timing, again where the routed repair still misses: hold buffers are
  # placed on estimates of their own wires, and top trials ended 27 ps
  # short after one pass
  for {set pass 0} {$pass < $::eco_timing_passes} {incr pass} {
    eco_extract timing_$pass
    if {$pass > 0 && [sta::worst_slack_cmd min] >= 0 && [sta::worst_slack_cmd max] >= 0} {
      break
    }
    set before [eco_snapshot]
    global_route -start_incremental
    set limits [expr {[info exists ::env(MLSE_REPAIR_ARGS)] ? $::env(MLSE_REPAIR_ARGS) : ""}]
    repair_timing -setup -setup_margin 10 -skip_last_gasp {*}$limits
    unset_dont_use [get_lib_cells $::env(MLSE_HOLD_CELLS)]
    repair_timing -hold -hold_margin $::eco_hold_margin {*}$limits
    if {![eco_route $before timing_$pass]} {
      break
    }
  }

  eco_extract final
  set left [clock_slew_offenders 40]
  dict for {net slew} $left {
    utl::warn FLW 962 "eco: clock net [get_full_name $net] at [format %.1f $slew] ps"
  }
  utl::info FLW 960 "eco: [dict size $left] clock nets over 40 ps on the extracted layout"
  eco_level_report
}
