# Top clock tree, second part: a buffer beside each tile's clk pin, SRAM
# clocks delayed to their lead over their registers, axi_clk balanced against clk, then
# the same slew and timing repair as the tile's

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(MLSE_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Mid-point arrival of clk at a clock pin, at one corner, in ps
proc clk_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

proc db_location {cell} {
  return [[sta::sta_to_db_inst $cell] getLocation]
}

# Tiles' clk pins
#
# The tree builder's leaf nets for the tiles run along the channels and each
# drives two tiles, at up to 250 ps of slew in the first top. Each tile
# gets its own BUFx12f beside its pin. The tile was signed off with a BUFx4
# at its pin, and the BUFx12f gives it a sharper edge. Cells go in with
# insert_buffer only: new nets made in the database here upset the
# parasitics estimator later (EST-0104).
set tile_plans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_tile"} {
    continue
  }
  set name [$inst getName]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
    -buffer_name ${name}_clock_buffer
  lappend tile_plans [list $name $pin_x $pin_y]
}

# SRAM clock pins on the leaf net that feeds the nearest tile's buffer,
# which arrives about a tile's insertion delay ahead of the registers, each
# through a BUFx16f beside its 25 fF pin
foreach entry $::mlse_sram_clocks {
  lassign $entry name root_net
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach plan $tile_plans {
    lassign $plan tile tile_x tile_y
    set distance [expr {abs($tile_x - $pin_x) + abs($tile_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tile
      set nearest_distance $distance
    }
  }
  set tap [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects [get_pins $nearest/clk]] -filter "direction == output"]] -filter "direction == input"]]
  $pin connect [sta::sta_to_db_net $tap]
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx16f_ASAP7_75t_L -location $location \
    -buffer_name [string map {/ _} $name]_clock_buffer
  utl::info FLW 942 "$name clock from [get_full_name $tap], the net of ${nearest}'s clock buffer"
}

# Clock slew first, so that the arrivals below are read on sharp edges
source $::env(MLSE_ROOT)/flow/clock_slew.tcl
estimate_parasitics -placement
repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET) -placement clock_slew 1
estimate_parasitics -placement
sta::worst_slack_cmd max

# Delay buffers ahead of a clock pin's driver until the pin's arrival at
# SS reaches a target, measured after each one
proc delay_clock_pin {pin target location label} {
  set count 0
  while {$count < 16 && [clk_arrival $pin slow] < $target - 12.0} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    insert_buffer -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
      -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name ${label}_clock_delay
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr count
  }
  return $count
}

# Tiles against the top's registers
#
# The tree builder and the slew repair leave the tiles' pins up to 160 ps
# apart. A tile's registers sit at its pin arrival plus the view's mid
# insertion delay, and they should meet the top's registers there, or the
# latest tile's pin where that comes later, since no pin can be made
# earlier. The earlier tiles get delay buffers.
set view [open $::env(MLSE_TILE_VIEWS)/mlse_tile_slow.lib]
set text [read $view]
close $view
set tree {}
foreach side {min max} {
  if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*\{\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" $text -> value]} {
    utl::error FLW 938 "no ${side}_clock_tree_path in the tile's slow view"
  }
  dict set tree $side $value
}
set tile_middle [expr {([dict get $tree min] + [dict get $tree max]) / 2.0}]
set registers [mean_clock_arrival clk slow]
set latest 0.0
foreach plan $tile_plans {
  set latest [expr {max($latest, [clk_arrival [get_pins [lindex $plan 0]/clk] slow])}]
}
set tile_target [expr {max($latest, $registers - $tile_middle)}]
foreach plan $tile_plans {
  lassign $plan name pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set before [clk_arrival [get_pins $name/clk] slow]
  set count [delay_clock_pin [get_pins $name/clk] $tile_target $location [string map {/ _} $name]]
  utl::info FLW 937 [format "%s/clk: %.1f ps, %d delay buffers to %.1f ps, aimed at %.1f ps (registers %.1f ps, tile view mid-insertion %.1f ps)" \
    $name $before $count [clk_arrival [get_pins $name/clk] slow] $tile_target $registers $tile_middle]
}

# SRAM clocks
#
# Each SRAM's clock should lead the registers that drive its inputs by
# MLSE_SRAM_CLOCK_LEAD at SS, which covers the SRAM's 50 ps hold without
# hold buffers and keeps the read paths' hold. BUFx4 delay buffers ahead
# of its BUFx16f take it from the tile's early tap to that lead, measured
# after each one.
set lead $::env(MLSE_SRAM_CLOCK_LEAD)
set sram_plans {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  set name [get_full_name $sram]
  set starts [get_fanin -flat -startpoints_only -only_cells -to [get_pins -of_objects $sram -filter "direction == input"]]
  set arrivals {}
  foreach cell $starts {
    if {![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clk_arrival [get_pins -of_objects $cell -filter "is_clock"] slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 939 "no clk register drives $name"
  }
  set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend sram_plans [list $name $launch [llength $arrivals]]
}

foreach plan $sram_plans {
  lassign $plan name launch count
  set pin [get_pins $name/clk]
  lassign [[[sta::sta_to_db_inst [get_cells $name]] findITerm clk] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set delays [delay_clock_pin $pin [expr {$launch - $lead}] $location [string map {/ _} $name]]
  set at [clk_arrival $pin slow]
  utl::info FLW 946 [format "%s: %d launching registers at %.1f ps, clock at %.1f ps with %d delay buffers, %.1f ps ahead at SS" \
    $name $count $launch $at $delays [expr {$launch - $at}]]
}

# Clock slew again, then the figures reached
estimate_parasitics -placement
repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET) -placement clock_slew 1
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach plan $sram_plans {
  lassign $plan name launch count
  set at [clk_arrival [get_pins $name/clk] slow]
  utl::info FLW 948 [format "%s: clock at %.1f ps, %.1f ps ahead of its launching registers at SS" \
    $name $at [expr {$launch - $at}]]
}
foreach plan $tile_plans {
  set name [lindex $plan 0]
  set pin [get_pins $name/clk]
  utl::info FLW 949 "$name/clk: [clk_arrival $pin slow] ps at SS, slew [get_property $pin slew_max] ps"
}

# axi_clk against the repaired clk tree
source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl
source $::env(MLSE_ROOT)/flow/post_cts.tcl
