# Setup and hold slack at every tile input and output of mlse_top, flat or with the tiles' Liberty views, one mode and corner

set kind $::env(VIEW_KIND)
set figures $::env(VIEW_FIGURES)
set flat [expr {$kind eq "flat"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set inputs [concat $::env(VIEW_LIBERTY) $::env(VIEW_TOP_NETLIST) $::env(VIEW_TOP_SPEF) $::env(VIEW_SDC)]
if {$flat} {
  lappend inputs $::env(VIEW_TILE_NETLIST) $::env(VIEW_TILE_SPEF)
} else {
  lappend inputs $::env(VIEW_TILE_LIBERTY)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no $file"
  }
}

# Libraries and netlists
suppress_msg 1212
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
if {$flat} {
  read_verilog $::env(VIEW_TILE_NETLIST)
} else {
  read_liberty $::env(VIEW_TILE_LIBERTY)
}
read_verilog $::env(VIEW_TOP_NETLIST)
link_design mlse_top
set_cmd_units -time ps -capacitance fF

# The top's clock cells beside the tiles are named after them
# (u_tile_6_clock_buffer), so the tiles are found by their exact names.
set tiles [get_cells -quiet -regexp {u_tile_[0-9]+}]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances, expected 8"
}
foreach tile $tiles {
  set hierarchical [get_property $tile is_hierarchical]
  if {$flat && !$hierarchical} {
    fail "[get_full_name $tile] is a leaf cell, not the tile's netlist"
  }
  if {!$flat && ($hierarchical || [get_property $tile ref_name] ne "mlse_tile")} {
    fail "[get_full_name $tile] is not timed by the tile's Liberty view"
  }
}

# Parasitics, each tile's netlist under its own instance when flat
proc read_parasitics {} {
  read_spef $::env(VIEW_TOP_SPEF)
  if {$::flat} {
    foreach tile $::tiles {
      read_spef -path [get_full_name $tile] $::env(VIEW_TILE_SPEF)
    }
  }
}
read_parasitics

# Sign-off takes the mean clock arrival over the top's own registers, with
# the tiles and SRAMs as macros. Without a database the SDC's procedure
# would count the tiles' registers or the views' clock pins as well, so
# they are dropped from it each time the SDC sources it.
proc ::top_registers_only {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::all_latencies $skip]
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set instance [$pin instance]
        if {[string match u_tile_*/* [sta::get_full_name $instance]]
            || [[$instance cell] name] in {mlse_tile fakeram7_128x64}} {
          dict unset found $clock $pin
        }
      }
    }
    return $found
  }
}
trace add execution source leave ::top_registers_only

# Constraints as sign-off reads them
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(VIEW_SDC)]} message]} {
  fail "$::env(VIEW_SDC): $message"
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
read_parasitics

# Every loaded driver must have its parasitics. Unused port bits drive no
# load, and tie cells drive constants that are never timed.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set sections 0
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr sections
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set cell [get_cells -of_objects [get_pins $name]]
    if {[string match TIE* [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {$sections != 2} {
  fail "report_parasitic_annotation gave $sections of its 2 counts"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, the first [lindex $missing 0]"
}

# Slack at each tile input, the worst of every path through it. Flat, that
# is the worst slack at the pin's loads inside the tile. With the views it
# is the slack at the pin itself, where the view's setup and hold arcs end.
# At each tile output it is the worst slack at the top's loads of the
# output's net (cells and ports), which are the same cells either way and
# lie only on paths from that output.
proc picoseconds {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

proc worst_slacks {loads} {
  set setup INF
  set hold INF
  set values {}
  foreach load $loads {
    set setup [expr {min($setup, [get_property $load slack_max])}]
    set hold [expr {min($hold, [get_property $load slack_min])}]
    lappend values [sta::pin_sim_logic_value $load]
  }
  if {![llength $loads]} {
    set value unloaded
  } else {
    set value [expr {[llength [lsort -unique $values]] == 1 ? [lindex $values 0] : "-"}]
  }
  return [list [picoseconds $setup] [picoseconds $hold] $value]
}

set out [open $figures w]
set count 0
set outputs 0
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    # The view lists the tile's supplies as plain input pins
    set port [get_property $pin lib_pin_name]
    if {$port in {clk VDD VSS}} {
      continue
    }
    if {$flat} {
      set inner [get_nets -quiet $tile_name/$port]
      set loads {}
      foreach load [get_pins -quiet -of_objects $inner] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
          lappend loads $load
        }
      }
    } else {
      set loads [list $pin]
    }
    lassign [worst_slacks $loads] setup hold value
    puts $out "pin\t$tile_name\t$port\t$setup\t$hold\t$value\t[llength $loads]\tin"
    incr count
  }
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set loads {}
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]
            && ![string match $tile_name/* [get_full_name $load]]} {
          lappend loads $load
        }
      }
      foreach load [get_ports -quiet -of_objects $net] {
        if {[get_property $load direction] eq "output"} {
          lappend loads $load
        }
      }
    }
    lassign [worst_slacks $loads] setup hold value
    puts $out "pin\t$tile_name\t$port\t$setup\t$hold\t$value\t[llength $loads]\tout"
    incr count
    incr outputs
  }
}
if {$outputs == 0} {
  fail "no tile outputs found"
}
puts $out "end\t$count"
close $out
puts "$kind: $count tile pins, $outputs of them outputs"
