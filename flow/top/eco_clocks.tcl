# Top clock work in the ECO, on parasitics extracted from the routed wires
#
# 1. Port registers. Sign-off holds the registers on each clock's port
#    paths within 5% of the period (58.8 ps for clk) of their mean arrival,
#    at every corner. The tree builder's tree, repaired for slew, spreads
#    the clk registers over 180 ps, and a register left at the end of a
#    long branch falls outside. Each port register more than
#    MLSE_ECO_PORT_WINDOW (ps) from its clock's mean at SS or at FF moves
#    to the clock net, driven within 45 um of it, whose sinks arrive
#    nearest that mean at both corners.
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

# Clock nets of a clock with their driver's location and the arrival of
# their register sinks at SS and FF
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
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
        if {$pin ne ""} {
          lappend sinks $pin
        }
      }
    }
    if {![llength $sinks] || [llength $sinks] > 16} {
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
    set arrivals {}
    foreach cell [get_fanin -flat -startpoints_only -only_cells -to [get_pins -of_objects $sram -filter "direction == input"]] {
      if {[string match SDF* [get_property $cell ref_name]]} {
        set arrival [eco_arrival [get_pins -of_objects $cell -filter "is_clock"] clk slow]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    set at [eco_arrival [get_pins $name/clk] clk slow]
    utl::info FLW 952 [format "%s: %s clock at %.1f ps, %.1f ps ahead of its launching registers at SS" \
      $label $name $at [expr {[eco_mean $arrivals] - $at}]]
  }
}

proc eco_level_clocks {round} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set moved 0
  dict for {clock pins} [eco_port_registers] {
    set means {}
    foreach corner {slow fast} {
      dict set means $corner [eco_mean [lmap pin $pins {eco_arrival $pin $clock $corner}]]
    }
    set nets ""
    set taken {}
    foreach pin $pins {
      set slow [expr {[eco_arrival $pin $clock slow] - [dict get $means slow]}]
      set fast [expr {[eco_arrival $pin $clock fast] - [dict get $means fast]}]
      set off [expr {max(abs($slow), abs($fast))}]
      if {$off <= $::eco_port_window} {
        continue
      }
      if {$nets eq ""} {
        set nets [eco_clock_nets $clock]
      }
      set iterm [sta::sta_to_db_pin $pin]
      set here [[$iterm getNet] getName]
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_off $off
      dict for {name entry} $nets {
        lassign $entry net location net_slow net_fast sinks
        if {$name eq $here || [dict exists $taken $name] && [dict get $taken $name] >= 3} {
          continue
        }
        lassign $location driver_x driver_y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > 45.0} {
          continue
        }
        set new_off [expr {max(abs($net_slow - [dict get $means slow]), abs($net_fast - [dict get $means fast]))}]
        if {$new_off < $best_off - 10.0} {
          set best $name
          set best_off $new_off
        }
      }
      if {$best eq ""} {
        utl::info FLW 956 [format "port register %s: %+.1f ps at SS, %+.1f ps at FF, no clock net nearby arrives nearer its mean" \
          [get_full_name $pin] $slow $fast]
        continue
      }
      $iterm disconnect
      $iterm connect [lindex [dict get $nets $best] 0]
      dict incr taken $best
      incr moved
      utl::info FLW 957 [format "port register %s: %+.1f ps at SS, %+.1f ps at FF, moved from %s to %s (sinks there %+.1f ps from the mean at worst)" \
        [get_full_name $pin] $slow $fast $here $best $best_off]
    }
  }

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
