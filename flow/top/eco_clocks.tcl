# Top clock work in the ECO, on parasitics extracted from the routed wires
#
# 1. Port registers. Sign-off holds the registers on each clock's port
#    paths within 5% of the period (58.8 ps for clk) of their mean arrival,
#    at every corner. The tree builder's tree, repaired for slew, spreads
#    the clk registers over 180 ps, and a register left at the end of a
#    long branch falls outside. A port register more than
#    MLSE_ECO_PORT_WINDOW (ps) late at SS first gets SLVT buffers on its
#    branch. One still outside the window at SS or at FF moves to the clock
#    net, driven within 45 um of it, whose sinks arrive nearest the mean at
#    both corners, a net ahead of a leaf buffer too.
# 2. axi_clk against clk: the delay chain at the axi_clk port gets the mix
#    of buffer kinds that brings the two clocks' mean register arrivals
#    closest at SS and FF together (balance_clocks.tcl).
#
# Then, and in the final report: each SRAM clock's lead over its launching
# registers, the axi_clk mismatch and each clock's port register spread.

set ::eco_port_window [expr {[info exists ::env(MLSE_ECO_PORT_WINDOW)] ? $::env(MLSE_ECO_PORT_WINDOW) : 50.0}]

# Mid-point arrival of a clock at a pin, at one corner, in ps. Arrivals are
# read from the timing graph, which is brought up to date first.
proc eco_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# Clock pins of the registers on port paths, by clock. scan_en, which the
# functional mode holds at 0 and the flow leaves free, would reach every
# scan register, and the reset inputs are asynchronous with no port
# budget: their paths are left out.
proc eco_port_registers {} {
  set cells {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} {
      continue
    }
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set cells [get_full_name $cell] 1
    }
  }
  set found {}
  foreach name [dict keys $cells] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    foreach clock {clk axi_clk} {
      if {[eco_arrival $pin $clock slow] ne ""} {
        dict lappend found $clock $pin
      }
    }
  }
  return $found
}

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock nets of a clock with their driver's location and the mean arrival
# of their sinks at SS and FF. Nets that feed only buffers count too: a
# register at the end of a long branch can move to the net ahead of its
# leaf buffer. Nets that reach a tile or an SRAM are left alone.
proc eco_clock_nets {clock} {
  set nets {}
  foreach inst [$::eco_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[[$sink getMaster] isBlock]} {
        set macro 1
      } elseif {$pin_name eq "CLK" || ($pin_name eq "A" && [string match BUF* [[$sink getMaster] getName]])} {
        set pin [get_pins -quiet "[$sink getName]/$pin_name"]
        if {$pin ne ""} {
          lappend sinks $pin
        }
      }
    }
    if {$macro || ![llength $sinks] || [llength $sinks] > 16} {
      continue
    }
    set slow {}
    set fast {}
    foreach pin $sinks {
      set s [eco_arrival $pin $clock slow]
      set f [eco_arrival $pin $clock fast]
      if {$s ne "" && $f ne ""} {
        lappend slow $s
        lappend fast $f
      }
    }
    if {![llength $slow]} {
      continue
    }
    dict set nets [$net getName] [list $net [$inst getLocation] [eco_mean $slow] [eco_mean $fast] [llength $sinks]]
  }
  return $nets
}

proc eco_port_skew_report {label} {
  dict for {clock pins} [eco_port_registers] {
    foreach corner {slow fast} {
      set times [lmap pin $pins {eco_arrival $pin $clock $corner}]
      set mean [eco_mean $times]
      set worst 0.0
      set worst_pin ""
      foreach pin $pins time $times {
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin [get_full_name $pin]
        }
      }
      utl::info FLW 955 [format "%s: %s port registers at %s: %d, mean %.1f ps, farthest %+.1f ps (%s)" \
        $label $clock $corner [llength $pins] $mean $worst $worst_pin]
    }
  }
}

proc eco_sram_report {label} {
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
    set name [get_full_name $sram]
    set at [eco_arrival [get_pins $name/clk] clk slow]
    utl::info FLW 952 [format "%s: %s clock at %.1f ps, %.1f ps ahead of its launching registers at SS" \
      $label $name $at [expr {[eco_launch_mean $sram] - $at}]]
  }
}

# SRAM clocks
#
# Each SRAM's clock buffer hangs at the end of a delay chain from a tile's
# tap, which the router takes the long way round the SRAMs, and whose
# repeaters then leave the SRAM later than the registers that write it
# (163 ps at SS in a trial), which only hold buffers make good. An SRAM
# more than 30 ps from its lead moves its clock buffer's input to the
# clock net, driven within 45 um of the buffer, that brings it nearest the
# lead (MLSE_SRAM_CLOCK_LEAD before the mean of its launching registers
# at SS). The chain left without a load is taken out once the round's
# incremental global route has ended (eco_lib.tcl), since the global
# router follows every net while it runs and crashed on a deleted one.
proc eco_launch_mean {sram} {
  set arrivals {}
  foreach cell [get_fanin -flat -startpoints_only -only_cells -to [get_pins -of_objects $sram -filter "direction == input"]] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      set arrival [eco_arrival [get_pins -of_objects $cell -filter "is_clock"] clk slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return [eco_mean $arrivals]
}

proc eco_sram_clocks {} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set lead $::env(MLSE_SRAM_CLOCK_LEAD)
  set nets ""
  set moved 0
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
    set name [get_full_name $sram]
    set target [expr {[eco_launch_mean $sram] - $lead}]
    set at [eco_arrival [get_pins $name/clk] clk slow]
    if {abs($at - $target) <= 30.0} {
      continue
    }
    set buffer [[[[sta::sta_to_db_inst $sram] findITerm clk] getNet] getFirstOutput]
    if {$buffer eq "NULL"} {
      continue
    }
    set buffer [$buffer getInst]
    set input [$buffer findITerm A]
    set stage [expr {$at - [eco_arrival [get_pins "[$buffer getName]/A"] clk slow]}]
    if {$nets eq ""} {
      set nets [eco_clock_nets clk]
    }
    lassign [$buffer getLocation] x y
    set best ""
    set best_off [expr {abs($at - $target) - 15.0}]
    dict for {net_name entry} $nets {
      lassign $entry net location net_slow net_fast sinks
      lassign $location driver_x driver_y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > 45.0} {
        continue
      }
      # A net on the far side of a tile or an SRAM is reached only round it
      set path [clock_wire_path $driver_x $driver_y $x $y]
      if {![llength $path]} {
        continue
      }
      set distance [expr {[clock_path_length $path] / double($dbu)}]
      if {$distance > 45.0} {
        continue
      }
      set off [expr {abs($net_slow + [dict get $::eco_wire_delay slow] * $distance + $stage - $target)}]
      if {$off < $best_off} {
        set best $net
        set best_off $off
        set best_name $net_name
      }
    }
    if {$best eq ""} {
      utl::info FLW 950 [format "%s: clock %+.1f ps from its lead at SS, no clock net nearby arrives nearer it" \
        $name [expr {$at - $target}]]
      continue
    }
    set old [$input getNet]
    $input disconnect
    $input connect $best
    lappend ::eco_unloaded $old
    incr moved
    utl::info FLW 959 [format "%s: clock %+.1f ps from its lead at SS, its buffer moved to %s (expected %.1f ps off)" \
      $name [expr {$at - $target}] $best_name $best_off]
  }
  return $moved
}

# A register moved to another net arrives about as that net's sinks do,
# plus its wire. Judged by the sinks alone, a move in a trial came out
# 36 ps later once routed, so the wire counts 0.5 ps per um at SS and 0.3
# at FF, our estimate for M4 and M5 behind a BUFx12f.
set ::eco_wire_delay {slow 0.5 fast 0.3}

# Clock buffers from a register up towards the root, swapped from LVT to
# SLVT one at a time while the register is later than the window allows.
# A swap keeps the nets and their extracted wires, so each one is measured
# exactly. A buffer whose subtree reaches a tile or an SRAM is not touched,
# nor anything above it.
proc eco_reaches_macro {inst} {
  set stack [list $inst]
  set seen 0
  while {[llength $stack] && $seen < 20000} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    incr seen
    set output [$cell findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $cell} {
        continue
      }
      if {[[$sink getMaster] isBlock]} {
        return 1
      }
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend stack $sink
      }
    }
  }
  return 0
}

proc eco_speed_up {pin clock mean_slow window} {
  set swaps 0
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set stage 0} {$stage < 16} {incr stage} {
    if {[eco_arrival $pin $clock slow] - $mean_slow <= $window} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [eco_reaches_macro $inst]} {
      break
    }
    if {[string match *_75t_L $master]} {
      replace_cell [get_cells [$inst getName]] [string map {_75t_L _75t_SL} $master]
      incr swaps
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $swaps
}

proc eco_level_clocks {round} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set moved 0
  dict for {clock pins} [eco_port_registers] {
    # Late registers first get faster buffers on their branch
    set mean_slow [eco_mean [lmap pin $pins {eco_arrival $pin $clock slow}]]
    foreach pin $pins {
      set before [eco_arrival $pin $clock slow]
      if {$before - $mean_slow <= $::eco_port_window} {
        continue
      }
      set swaps [eco_speed_up $pin $clock $mean_slow [expr {$::eco_port_window - 10.0}]]
      utl::info FLW 958 [format "port register %s: %+.1f ps at SS from the mean, %d buffers on its branch swapped to SLVT, now %+.1f ps" \
        [get_full_name $pin] [expr {$before - $mean_slow}] $swaps [expr {[eco_arrival $pin $clock slow] - $mean_slow}]]
      incr moved $swaps
    }

    set times {}
    foreach pin $pins {
      dict set times $pin [list [eco_arrival $pin $clock slow] [eco_arrival $pin $clock fast]]
    }
    set nets ""
    set plan {}

    # Moves change the mean, so the outliers are judged again against the
    # mean that the planned moves give, until no further move helps. Where
    # late registers find no earlier net, the early side's window narrows,
    # so that moving early registers later brings the mean to them (and the
    # other way round).
    set late_window $::eco_port_window
    set early_window $::eco_port_window
    for {set pass 0} {$pass < 8} {incr pass} {
      set mean_slow [eco_mean [lmap {pin time} $times {lindex $time 0}]]
      set mean_fast [eco_mean [lmap {pin time} $times {lindex $time 1}]]
      set planned 0
      set stuck_late 0.0
      set stuck_early 0.0
      foreach pin $pins {
        lassign [dict get $times $pin] slow fast
        set off [expr {max(abs($slow - $mean_slow), abs($fast - $mean_fast))}]
        set late [expr {$slow - $mean_slow > 0}]
        if {$off <= ($late ? $late_window : $early_window)} {
          continue
        }
        if {$nets eq ""} {
          set nets [eco_clock_nets $clock]
        }
        set iterm [sta::sta_to_db_pin $pin]
        set here [expr {[dict exists $plan $pin] ? [dict get $plan $pin] : [[$iterm getNet] getName]}]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_off $off
        dict for {name entry} $nets {
          lassign $entry net location net_slow net_fast sinks
          if {$name eq $here} {
            continue
          }
          lassign $location driver_x driver_y
          set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
          if {$distance > 45.0} {
            continue
          }
          set path [clock_wire_path $driver_x $driver_y $x $y]
          if {![llength $path]} {
            continue
          }
          set distance [expr {[clock_path_length $path] / double($dbu)}]
          if {$distance > 45.0} {
            continue
          }
          set at_slow [expr {$net_slow + [dict get $::eco_wire_delay slow] * $distance}]
          set at_fast [expr {$net_fast + [dict get $::eco_wire_delay fast] * $distance}]
          set new_off [expr {max(abs($at_slow - $mean_slow), abs($at_fast - $mean_fast))}]
          if {$new_off < $best_off - 10.0} {
            set best $name
            set best_off $new_off
            set best_times [list $at_slow $at_fast]
          }
        }
        if {$best eq ""} {
          if {$off > $::eco_port_window} {
            if {$late} {
              set stuck_late [expr {max($stuck_late, $off - $::eco_port_window)}]
            } else {
              set stuck_early [expr {max($stuck_early, $off - $::eco_port_window)}]
            }
          }
          continue
        }
        dict set plan $pin $best
        dict set times $pin $best_times
        incr planned
      }
      if {!$planned && $stuck_late > 0 && $early_window > 15.0} {
        set early_window [expr {max(15.0, $early_window - 2.0 * $stuck_late)}]
      } elseif {!$planned && $stuck_early > 0 && $late_window > 15.0} {
        set late_window [expr {max(15.0, $late_window - 2.0 * $stuck_early)}]
      } elseif {!$planned} {
        break
      }
    }

    set mean_slow [eco_mean [lmap {pin time} $times {lindex $time 0}]]
    set mean_fast [eco_mean [lmap {pin time} $times {lindex $time 1}]]
    foreach pin $pins {
      lassign [dict get $times $pin] slow fast
      set iterm [sta::sta_to_db_pin $pin]
      set here [[$iterm getNet] getName]
      if {![dict exists $plan $pin]} {
        if {max(abs($slow - $mean_slow), abs($fast - $mean_fast)) > $::eco_port_window} {
          utl::info FLW 956 [format "port register %s: %+.1f ps at SS, %+.1f ps at FF from the mean, no clock net nearby arrives nearer it" \
            [get_full_name $pin] [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
        }
        continue
      }
      set best [dict get $plan $pin]
      $iterm disconnect
      $iterm connect [lindex [dict get $nets $best] 0]
      incr moved
      utl::info FLW 957 [format "port register %s: moved from %s to %s, expected %+.1f ps at SS and %+.1f ps at FF from the mean" \
        [get_full_name $pin] $here $best [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
    }
  }

  incr moved [eco_sram_clocks]

  # axi_clk against clk, by swaps in the chain, which keep its nets
  set ::mlse_balance_parasitics -extracted
  source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl

  eco_port_skew_report "eco clock round $round"
  eco_sram_report "eco clock round $round"
  return $moved
}

proc eco_level_report {} {
  eco_port_skew_report "eco final"
  eco_sram_report "eco final"
  set mismatch {}
  foreach corner {slow fast} {
    lappend mismatch [format %.1f [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]]
  }
  utl::info FLW 953 "eco final: clk - axi_clk mean register arrival [lindex $mismatch 0] ps at SS, [lindex $mismatch 1] ps at FF"
}
