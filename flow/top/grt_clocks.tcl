# Top clocks again on global-route parasitics: the SRAMs' lead over their
# registers, then axi_clk against clk

proc clk_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

# SRAM clocks
#
# Global routing reads the SRAMs' clock branches slower than placement did,
# so each SRAM's BUFx4 delay buffers become BUFx12f, or more go in, until
# its clock leads its launching registers by MLSE_SRAM_CLOCK_LEAD at SS
# again. No buffer is taken out: a net deleted here upsets the parasitics
# estimator (EST-0104).
sta::worst_slack_cmd max
set lead $::env(MLSE_SRAM_CLOCK_LEAD)
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  set name [get_full_name $sram]
  set pin [get_pins $name/clk]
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
  set before [clk_arrival $pin slow]
  set removed 0
  set added 0
  for {set step 0} {$step < 16} {incr step} {
    set at [clk_arrival $pin slow]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    # The nearest BUFx4 delay buffer up the SRAM's own branch
    set faster ""
    set cell $driver
    for {set depth 0} {$depth < 24} {incr depth} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
      if {$cell eq "" || ![string match *clock_delay* [get_full_name $cell]]} {
        break
      }
      if {[get_property $cell ref_name] eq "BUFx4_ASAP7_75t_L"} {
        set faster $cell
        break
      }
    }
    if {$at > $launch - $lead + 12.0 && $faster ne ""} {
      replace_cell $faster BUFx12f_ASAP7_75t_L
      incr removed
    } elseif {$at < $launch - $lead - 12.0} {
      lassign [[sta::sta_to_db_inst $driver] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
        -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [string map {/ _} $name]_clock_delay
      incr added
    } else {
      break
    }
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
  }
  set at [clk_arrival $pin slow]
  utl::info FLW 952 [format "%s: clock at %.1f ps (%.1f before), %.1f ps ahead of its launching registers at SS, %d delay buffers made faster, %d added" \
    $name $at $before [expr {$launch - $at}] $removed $added]
}

set ::mlse_balance_parasitics -global_routing
source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl
