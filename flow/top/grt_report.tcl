# Top clocks on global-route parasitics, reported: the SRAMs' lead over
# their registers and axi_clk against clk

proc clk_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

sta::worst_slack_cmd max
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  set name [get_full_name $sram]
  set arrivals {}
  foreach cell [get_fanin -flat -startpoints_only -only_cells -to [get_pins -of_objects $sram -filter "direction == input"]] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      set arrival [clk_arrival [get_pins -of_objects $cell -filter "is_clock"] slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set at [clk_arrival [get_pins $name/clk] slow]
  utl::info FLW 952 [format "%s: clock at %.1f ps, %.1f ps ahead of its launching registers at SS" \
    $name $at [expr {$launch - $at}]]
}

set mismatch {}
foreach corner {slow fast} {
  lappend mismatch [format %.1f [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]]
}
utl::info FLW 953 "clk - axi_clk mean register arrival at global route: [lindex $mismatch 0] ps at SS, [lindex $mismatch 1] ps at FF"
