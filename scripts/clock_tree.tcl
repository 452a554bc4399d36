# Clock tree insertion delay, skew and slew of one level at one corner

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set design [expr {$level eq "top" ? "mlse_top" : "mlse_tile"}]
set mode $::env(CLOCK_MODE)
set slew_only [expr {$corner eq "TT" || $mode ne "func"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc picoseconds {value} {
  return [format %.1f $value]
}

# Libraries
suppress_msg 1212
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
if {$level eq "top"} {
  read_liberty $::env(CLOCK_TILE_LIBERTY)
  read_liberty $::env(CLOCK_SRAM_LIBERTY)
}
set_cmd_units -time ps -capacitance fF

# Netlist
read_verilog $::env(CLOCK_NETLIST)
link_design $design

set tiles {}
set srams {}
if {$level eq "top"} {
  set tiles [get_cells -quiet -filter "ref_name == mlse_tile" u_tile_*]
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles linked to the mlse_tile view, expected 8"
  }
  set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64"]
  if {[llength $srams] != 6} {
    fail "[llength $srams] SRAM instances, expected 6"
  }
}

# Parasitics
read_spef $::env(CLOCK_SPEF)

# Functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# The SDC's clock-path transition limit, which every clock pin must meet
set sdc_file [open $::env(CLOCK_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set slew_limit ""
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $sdc_text -> slew_limit]} {
  fail "no set_max_transition -clock_path in $::env(CLOCK_SDC)"
}
set_propagated_clock [all_clocks]
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set expected [expr {$level eq "top" ? {axi_clk clk} : {clk}}]
if {$clock_names ne $expected} {
  fail "clocks are {$clock_names}, expected {$expected}"
}

# Clock network
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend network $pin
  }
}
if {![llength $network]} {
  fail "no pin on a clock network"
}

# Every driver on the clock network must carry extracted parasitics. Drivers
# that OpenSTA lists by port name are the clock ports themselves.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set unannotated {}
set dummy_loads 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    set section found
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set clocked [expr {$name in $clock_ports}]
  } else {
    set clocked [sta::is_clock [get_pins $name]]
  }
  if {!$clocked} {
    continue
  }

  # Dummy loads that the tree builder adds to balance a buffer drive no
  # net, so they have nothing to extract.
  set net [[sta::get_port_pin_error pin $name] net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr dummy_loads
  } else {
    lappend unannotated $name
  }
}
if {$dummy_loads} {
  puts "NOTE $dummy_loads clock cells drive no net and have no parasitics"
}
if {$section eq ""} {
  fail "report_parasitic_annotation gave no counts"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] clock net drivers without parasitics, first [join [lrange $unannotated 0 4] " "]"
}

# Active edge of each sink master, from its clock-to-output arcs. Clock
# gates pass both edges and are taken at the rising edge.
set active_edges {}
proc active_edge {pin} {
  global active_edges
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $active_edges $master]} {
    return [dict get $active_edges $master]
  }
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  dict set active_edges $master $active
  return $active
}

# Each arrival is taken midway between the early and late path, the point
# that the port budgets use, so the symmetrical 5% derates mostly cancel.
proc arrival {pin clock} {
  set edge [active_edge $pin]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  set offset [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  return [expr {($early + $late) / 2.0 - $offset}]
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Clock sinks by clock
set registers {}
set gates {}
foreach clock $clock_names {
  dict set registers $clock {}
  dict set gates $clock {}
}
# Arrivals are read in func mode only
if {!$slew_only} {
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] ||
        [get_property $cell ref_name] in {mlse_tile fakeram7_128x64}} {
      continue
    }
    foreach clock [pin_clocks $pin] {
      dict lappend registers $clock [list [get_full_name $pin] [arrival $pin $clock]]
    }
  }
  foreach pin $network {
    if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] is_clock_gate]} {
      foreach clock [pin_clocks $pin] {
        dict lappend gates $clock [list [get_full_name $pin] [arrival $pin $clock]]
      }
    }
  }
}

proc summary {label sinks} {
  if {![llength $sinks]} {
    puts [format "  %-22s %6d" $label 0]
    return {}
  }
  set times {}
  foreach sink $sinks {
    lappend times [lindex $sink 1]
  }
  set earliest [lindex [lsort -real -index 1 $sinks] 0]
  set latest [lindex [lsort -real -index 1 $sinks] end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-22s %6d %8s %8s %8s %8s" $label [llength $sinks] [picoseconds [lindex $earliest 1]] \
    [picoseconds [lindex $latest 1]] [picoseconds $mean] [picoseconds [expr {[lindex $latest 1] - [lindex $earliest 1]}]]]
  return [list $mean [lindex $earliest 0] [lindex $latest 0]]
}

# Insertion delay and skew
set means {}
if {!$slew_only} {
  puts "\n$design $corner, insertion delay from the clock port (ps)"
  puts [format "  %-22s %6s %8s %8s %8s %8s" sinks count min max mean spread]
  foreach clock $clock_names {
    set register_figures [summary "$clock registers" [dict get $registers $clock]]
    summary "$clock clock gates" [dict get $gates $clock]
    if {[llength $register_figures]} {
      dict set means $clock [lindex $register_figures 0]
      puts "    earliest register [lindex $register_figures 1]"
      puts "    latest register   [lindex $register_figures 2]"
    } else {
      fail "no registers on $clock"
    }
  }
  if {$level eq "top" && [dict exists $means clk] && [dict exists $means axi_clk]} {
    puts "  mean register arrival, axi_clk - clk: [picoseconds [expr {[dict get $means axi_clk] - [dict get $means clk]}]] ps"
  }
}

# Tile and SRAM clock pins at the top. A tile's registers sit between its pin
# arrival plus the view's min_clock_tree_path and plus its max_clock_tree_path.
if {$level eq "top" && !$slew_only} {
  set view [open $::env(CLOCK_TILE_LIBERTY)]
  set text [read $view]
  close $view
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$::env(CLOCK_TILE_LIBERTY) is not in ps"
  }
  set tree {}
  foreach side {min max} {
    if {[regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*\{\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" \
           $text -> value]} {
      dict set tree $side $value
    } else {
      fail "no ${side}_clock_tree_path rise arc in $::env(CLOCK_TILE_LIBERTY)"
      dict set tree $side 0
    }
  }
  puts "\n$design $corner, macro clock pins (ps)"
  puts "  tile view insertion delay: min [picoseconds [dict get $tree min]], max [picoseconds [dict get $tree max]]"
  puts [format "  %-24s %8s %8s %10s %10s %10s" pin arrival slew "reg min" "reg max" "reg mid"]
  set middles {}
  foreach tile [lsort [lmap cell $tiles {get_full_name $cell}]] {
    set pin [get_pins $tile/clk]
    set at [arrival $pin clk]
    set first [expr {$at + [dict get $tree min]}]
    set last [expr {$at + [dict get $tree max]}]
    lappend middles [expr {($first + $last) / 2.0}]
    puts [format "  %-24s %8s %8s %10s %10s %10s" [get_full_name $pin] [picoseconds $at] \
      [picoseconds [get_property $pin slew_max]] [picoseconds $first] [picoseconds $last] \
      [picoseconds [expr {($first + $last) / 2.0}]]]
  }
  foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set pin [get_pins $sram/clk]
    puts [format "  %-24s %8s %8s" [get_full_name $pin] [picoseconds [arrival $pin clk]] \
      [picoseconds [get_property $pin slew_max]]]
  }
  if {[llength $middles] && [dict exists $means clk]} {
    set tile_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    puts "  mean tile register mid-point [picoseconds $tile_mean] ps, mean top clk register\
[picoseconds [dict get $means clk]] ps, top - tiles [picoseconds [expr {[dict get $means clk] - $tile_mean}]] ps"
  }
}

# Slew at every pin of the clock network against the limit, ports included
set worst -1
set worst_pin ""
set over {}
foreach pin [concat $network [get_ports $clock_ports]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$worst_pin eq ""} {
  fail "no slew on the clock network"
} else {
  puts "\n$design $corner $mode, worst clock slew [picoseconds $worst] ps at [get_full_name $worst_pin]\
([join [pin_clocks $worst_pin] ,]), [llength $network] clock network pins, limit $slew_limit ps"
  puts "SLEW $level $corner $mode [picoseconds $worst] $slew_limit [llength $over] [get_full_name $worst_pin]"
}
if {[llength $over]} {
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "  over the limit: %-50s %8s ps" [lindex $entry 0] [picoseconds [lindex $entry 1]]]
  }
  fail "[llength $over] clock pins over the $slew_limit ps transition limit"
}

puts "SESSION $level $corner $mode errors $failures"
exit [expr {$failures ? 1 : 0}]
