# Register tree levelling
#
# The tree builder balances its own model of wires and buffers. At the top,
# where its buffers must move off the tiles and SRAMs, the registers' clock
# arrivals spread over 114 ps at SS (535 to 649 ps in the sixth top trial),
# and most of it lies between units, not inside one leaf net. So, bottom
# up, every branch of a register tree that arrives a delay buffer or more
# ahead of its latest sibling gets BUFx4 delay buffers ahead of it, and
# the parent then sees the branch at the sibling's arrival. A branch is a
# buffer that drives more of the tree, or the registers that a net drives
# directly, and its arrival is the mean of its registers' at SS.

proc level_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return ""
}

proc level_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Register clock pins below a net, or "" where a hard macro or a clock gate
# hangs below it
proc level_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      return ""
    }
    if {[level_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [level_registers $output]
      if {$below eq ""} {
        return ""
      }
      lappend pins {*}$below
    } elseif {[$master isSequential]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc level_mean {iterms corner} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [level_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Every register clock pin below a net, past macros and clock gates
proc level_all_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[level_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[level_all_registers $output]
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc level_spread {label nets} {
  foreach corner {slow fast} {
    set times {}
    foreach net $nets {
      foreach iterm [level_all_registers $net] {
        set time [level_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    utl::info FLW 990 [format "level %s at %s: %d registers, %.1f to %.1f ps" $label $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Nets of the tree below the given nets, with their depth
proc level_nets {net depth} {
  set found [list [list $net $depth]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [level_is_buffer [$iterm getInst]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[level_nets $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Delay kinds with their delay at SS driving one buffer (ps)
set ::level_kinds {
  BUFx12f_ASAP7_75t_L 17.3
  BUFx4_ASAP7_75t_SL 24.3
  BUFx4_ASAP7_75t_L 29.0
}

# The mix of up to eight delay buffers whose delays add up nearest to the
# given delay
proc level_mix {delay} {
  lassign $::level_kinds small small_delay middle middle_delay large large_delay
  set best {}
  set best_error $delay
  for {set a 0} {$a <= 8} {incr a} {
    for {set b 0} {$a + $b <= 8} {incr b} {
      for {set c 0} {$a + $b + $c <= 8} {incr c} {
        set error [expr {abs($delay - $a * $small_delay - $b * $middle_delay - $c * $large_delay)}]
        if {$error < $best_error - 0.1} {
          set best [concat [lrepeat $a $small] [lrepeat $b $middle] [lrepeat $c $large]]
          set best_error $error
        }
      }
    }
  }
  return $best
}

proc level_location {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# One name at a time: a list of names with escaped brackets finds nothing
proc level_sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# A chain of the given kinds ahead of load pins, the last kind nearest
# the loads
proc level_pad {loads kinds location label} {
  foreach cell [lreverse $kinds] {
    insert_buffer -load_pins $loads -buffer_cell $cell -location $location -buffer_name ${label}_clock_level
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
}

# Registers that share a net with more of the tree first get a buffer of
# the net's driver kind, so that every branch is a buffer. Then two passes
# bottom up, each measured again, bring every branch within a few ps of
# its latest sibling. roots: the nets whose register trees are levelled;
# least: the smallest difference padded (ps at SS)
proc level_register_tree {roots {least 12.0}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  level_spread before $roots
  set inserted 0
  set label 0

  set nets {}
  foreach root $roots {
    lappend nets {*}[level_nets $root 0]
  }
  foreach entry $nets {
    set net [lindex $entry 0]
    set direct {}
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[level_is_buffer $inst]} {
        incr branches
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend direct $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $direct] && $branches && $driver ne "NULL"} {
      level_pad [level_sta_pins $direct] [list [[[$driver getInst] getMaster] getName]] [level_location $direct] level_[incr label]
      incr inserted
    }
  }

  for {set pass 0} {$pass < 2} {incr pass} {
    set nets {}
    foreach root $roots {
      lappend nets {*}[level_nets $root 0]
    }
    set deepest [tcl::mathfunc::max {*}[lmap entry $nets {lindex $entry 1}]]
    for {set depth $deepest} {$depth >= 0} {incr depth -1} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set plans {}
      foreach entry $nets {
        lassign $entry net net_depth
        if {$net_depth != $depth} {
          continue
        }
        set branches {}
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] || ![level_is_buffer $inst]} {
            continue
          }
          set output [[$inst findITerm Y] getNet]
          set below [expr {$output eq "NULL" ? "" : [level_registers $output]}]
          if {[llength $below]} {
            lappend branches [list $iterm [level_mean $below slow]]
          }
        }
        if {[llength $branches] < 2} {
          continue
        }
        set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
        foreach branch $branches {
          lassign $branch iterm arrival
          if {$latest - $arrival >= $least} {
            set kinds [level_mix [expr {$latest - $arrival}]]
            if {[llength $kinds]} {
              lappend plans [list $iterm $kinds]
            }
          }
        }
      }
      foreach plan $plans {
        lassign $plan iterm kinds
        level_pad [level_sta_pins [list $iterm]] $kinds [level_location [list $iterm]] level_[incr label]
        incr inserted [llength $kinds]
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  level_spread after $roots
  utl::info FLW 991 "level: $inserted delay buffers ahead of $label branches"
  return $inserted
}
