# Clock insertion and port connections of one level at one corner, for the view checks

set design $::env(HANDOFF_DESIGN)
set facts $::env(HANDOFF_FACTS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no $file"
  }
}

suppress_msg 1212
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
set_cmd_units -time ps -capacitance fF

# Clocks as a timing view sees them: no port driver and no derate
foreach name $::env(HANDOFF_CLOCKS) {
  if {![llength [get_ports -quiet $name]]} {
    fail "$design has no clock port $name"
  }
  create_clock -name $name -period 10000 [get_ports $name]
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set out [open $facts w]

# Register clock pins on the same net as a pin
proc registers_beside {pin macros} {
  set found {}
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {$other ne $pin && [get_property $other is_register_clock]
        && [get_property [get_cells -of_objects $other] ref_name] ni $macros} {
      lappend found $other
    }
  }
  return $found
}

# Register clock pins that launch or capture a path of a data port
set at_ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $::env(HANDOFF_CLOCKS)} {
    continue
  }
  switch [get_property $port direction] {
    input { set ends [get_fanout -from $port -flat -endpoints_only] }
    output { set ends [get_fanin -to $port -flat -startpoints_only] }
    default { continue }
  }
  foreach end $ends {
    if {[$end is_top_level_port]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $pin is_register_clock]} {
        dict set at_ports [get_full_name $pin] 1
      }
    }
  }
}

# Earliest and latest clock arrival at the level's own registers, for each
# edge of each clock, over all of them and over those at the ports, and at
# each macro's clock pin, which the checks extend by the macro's own tree
# where its view gives one
set macros $::env(HANDOFF_MACROS)
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set earliest {}
    set latest {}
    set port_earliest {}
    set port_latest {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set arrivals {}
      foreach side {min max} {
        set found {}
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> label at]} {
            continue
          }
          if {$label eq $name && $at eq $mark} {
            lappend found [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
          }
        }
        $paths finish
        if {[llength $found]} {
          dict set arrivals $side [tcl::mathfunc::$side {*}$found]
        }
      }
      if {[dict size $arrivals] != 2} {
        continue
      }
      set at_port [dict exists $at_ports [get_full_name $pin]]
      if {$cell in $macros} {
        puts $out [format "macro\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $name $edge $cell [get_full_name $pin] \
          [dict get $arrivals min] [dict get $arrivals max] [llength [registers_beside $pin $macros]] $at_port]
        continue
      }
      lappend earliest [dict get $arrivals min]
      lappend latest [dict get $arrivals max]
      if {$at_port} {
        lappend port_earliest [dict get $arrivals min]
        lappend port_latest [dict get $arrivals max]
      }
    }
    if {![llength $latest]} {
      fail "$name reaches no register of $design on its $edge edge"
    }
    puts $out [format "clock\t%s\t%s\t%.3f\t%.3f\t%d" $name $edge \
      [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] [llength $latest]]
    if {[llength $port_latest]} {
      puts $out [format "ports\t%s\t%s\t%.3f\t%.3f\t%d" $name $edge \
        [tcl::mathfunc::min {*}$port_earliest] [tcl::mathfunc::max {*}$port_latest] [llength $port_latest]]
    } else {
      puts $out "ports\t$name\t$edge\t-\t-\t0"
    }
  }
}

# Each port: connected, unconnected, or driven by a tie cell only, and the
# macros that its arcs pass before a register
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set state unconnected
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net]} {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set state tied
      foreach pin $pins {
        if {![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set state connected
          break
        }
      }
    }
  }
  if {[get_full_name $port] in $::env(HANDOFF_CLOCKS)} {
    set cone {}
  } elseif {$direction eq "input"} {
    set cone [get_fanout -from $port -flat -only_cells]
  } else {
    set cone [get_fanin -to $port -flat -only_cells]
  }
  set reached [lsort -unique [lmap cell $cone {
    set master [get_property $cell ref_name]
    if {$master ni $macros} continue
    set master
  }]]
  puts $out "port\t[get_full_name $port]\t$direction\t$state\t[expr {[llength $reached] ? [join $reached ,] : "-"}]"
}
close $out
puts "wrote $facts"
