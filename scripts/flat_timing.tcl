# Flat timing of mlse_top with the tiles as netlists, one mode and corner per session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set with_parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc picoseconds {seconds} {
  return [sta::format_time $seconds 1]
}

# Libraries
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(FLAT_SRAM_LIBERTY)
set_cmd_units -time ps -capacitance fF

# Netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mlse_top

# Tiles by their exact names: the top's clock cells beside them are named
# after them too (u_tile_6_clock_buffer)
set tiles [get_cells -quiet -regexp {u_tile_[0-9]+}]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances, expected 8"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is a leaf cell, not the tile's netlist"
  } elseif {[llength [get_cells -quiet [get_full_name $tile]/*]] < 1000} {
    fail "[get_full_name $tile] holds [llength [get_cells -quiet [get_full_name $tile]/*]] cells, not the tile's netlist"
  }
}
if {[llength [get_lib_cells -quiet */mlse_tile]]} {
  fail "a Liberty view of mlse_tile is loaded"
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64"]
if {[llength $srams] != 6} {
  fail "[llength $srams] SRAM instances, expected 6"
}

# Cells without a Liberty view. Taps, fill and decap have no timing and no
# connections, so they may stay black boxes. Anything else is a missing library.
set blank {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![dict exists $blank $master]} {
    dict set blank $master [expr {![get_property $cell is_hierarchical] && ![llength [get_lib_cells -quiet */$master]]}]
  }
}
dict for {master missing} $blank {
  if {$missing && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    fail "no Liberty view of $master"
  }
}

# Parasitics
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}
if {$with_parasitics} {
  read_parasitics
}

# Constraints as sign-off reads them, with scan_en held and port drivers in
set ::clock_tree_built $propagated

# Sign-off takes the mean clock arrival over the top's own registers, with
# tiles and SRAMs as macros. Flat, the SDC's procedure would count their
# registers too, so they are dropped from it each time the SDC sources it.
namespace eval ::flat {}
proc ::flat::top_registers_only {command code result operation} {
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
        if {[string match u_tile_*/* [sta::get_full_name $instance]] ||
            [[$instance cell] name] eq "fakeram7_128x64"} {
          dict unset found $clock $pin
        }
      }
    }
    return $found
  }
}
trace add execution source leave ::flat::top_registers_only

read_sdc $::env(FLAT_SDC)
if {![llength [get_lib_cells -quiet */fakeram7_128x64]]} {
  fail "the SRAM derate matches no library cell"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    puts "mean arrival of [get_name $clock] at the top's registers: [format %.1f [mean_clock_arrival $clock]] ps"
  }
}

# A set_load after the parasitics is timed wrongly until they are read
# again. The top's SPEF alone is not enough, because reading it again cuts
# the nets into the tiles off their tile parts.
if {$with_parasitics} {
  read_parasitics
  set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  set listing [open [file rootname $report].unannotated.txt w]
  puts $listing $annotation
  close $listing

  # Unused port bits drive no load, and tie cells drive constants that are
  # never timed, so neither counts. Where a tie net has its cell's name
  # (scan_tie_N), OpenSTA reads the net's nodes as pins of the cell and
  # leaves the net partly unannotated.
  set counts {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> total partly]} {
      set section [expr {$partly eq "" ? "unannotated" : "partial"}]
      dict set counts $section [list $total 0 0]
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    lassign [dict get $counts $section] total loaded constant
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set tie 0
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set tie [string match TIE* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]
    }
    if {$tie} {
      incr constant
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
    dict set counts $section [list $total $loaded $constant]
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    fail "report_parasitic_annotation gave no counts"
  } else {
    lassign [dict get $counts unannotated] total unannotated constant
    lassign [dict get $counts partial] partial_total partial partial_constant
    puts "parasitics: $unannotated loaded drivers without and $partial partly without; left out\
[expr {$total - $unannotated - $constant}] unloaded and [expr {$constant + $partial_constant}] tie drivers"
    if {$unannotated || $partial} {
      fail "$unannotated loaded drivers without parasitics and $partial partly without, see [file rootname $report].unannotated.txt"
    }
  }
} else {
  puts "NOTE no parasitics: figures are without wire load"
}

# Worst slack, total negative slack and failing endpoints
set out [open $report w]
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  if {$worst > 1e20} {
    fail "no constrained $check paths"
    set worst 0
  }
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set count 0
  foreach path $failing {
    incr count [expr {[get_property $path slack] < 0}]
  }
  dict set figures $check [list [picoseconds $worst] [picoseconds [sta::total_negative_slack_cmd $delay]] $count]
  puts $out "$check: worst [picoseconds $worst] ps, total negative [picoseconds [sta::total_negative_slack_cmd $delay]] ps, $count failing endpoints"
}

# Paths across a tile boundary
set boundary {}
foreach pin [get_pins -quiet -of_objects $tiles] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
if {![llength $boundary]} {
  fail "no tile boundary pins found"
}
foreach {check delay} {setup max hold min} {
  set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $crossing]} {
    fail "no $check path crosses a tile boundary"
    dict lappend figures $check none
    continue
  }
  dict lappend figures $check [format %.1f [get_property [lindex $crossing 0] slack]]
  puts "worst $check paths across a tile boundary:"
  puts $out "\nworst $check paths across a tile boundary:"
  foreach path $crossing {
    set line [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
}
close $out

# Full paths for the record
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
report_checks -through $boundary -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -through $boundary -path_delay min -format full_clock_expanded -digits 1 >> $report

# Transition and capacitance limits at every pin, the tiles' own among
# them. Neither level's sign-off sees the pins just inside a tile, since
# the top times a tile by its view and the tile was signed off with its
# inputs driven by a BUFx4 (release run 2 drove some over 300 um of wire).
set limits_report [file rootname $report].limits.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $limits_report
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
if {![string is integer -strict $slew_violations] || ![string is integer -strict $cap_violations]} {
  fail "violation counts unreadable: '$slew_violations' '$cap_violations'"
  set slew_violations none
  set cap_violations none
} elseif {$slew_violations || $cap_violations} {
  fail "$slew_violations pins over their transition limit and $cap_violations over their capacitance limit, see $limits_report"
}

lassign [dict get $figures setup] setup_worst setup_total setup_failing setup_crossing
lassign [dict get $figures hold] hold_worst hold_total hold_failing hold_crossing
puts "FLAT $mode $corner setup $setup_worst tns $setup_total hold $hold_worst hold_tns $hold_total\
failing [expr {$setup_failing + $hold_failing}] crossing_setup $setup_crossing crossing_hold $hold_crossing\
parasitics [expr {$with_parasitics ? "spef" : "none"}] clocks $::env(FLAT_CLOCKS) slew_violations $slew_violations\
cap_violations $cap_violations errors [llength $failures]"
exit [expr {[llength $failures] ? 1 : 0}]
