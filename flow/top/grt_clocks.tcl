# Top clocks again on global-route parasitics: the SRAMs' lead over their
# registers, then axi_clk against clk

proc clk_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

# SRAM clocks, reported
#
# Global routing reads the SRAMs' clock branches slower than placement did.
# Making their delay buffers faster here, with estimates between the steps,
# stopped the run on EST-0104, so the lead is only reported, and the hold
# repair that follows covers what it lost.
sta::worst_slack_cmd max
set lead $::env(MLSE_SRAM_CLOCK_LEAD)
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
  utl::info FLW 952 [format "%s: clock at %.1f ps, %.1f ps ahead of its launching registers at SS (aimed at %.1f)" \
    $name $at [expr {$launch - $at}] $lead]
}

set ::mlse_balance_parasitics -global_routing
source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl
