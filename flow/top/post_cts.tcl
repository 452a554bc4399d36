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

# The register tree levelled, before the chains below move it as a whole
source $::env(MLSE_ROOT)/flow/level_tree.tcl
level_register_tree [list [[$block findBTerm clk] getNet]]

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
# apart, so the earlier pins first get BUFx4 delay buffers up to the
# latest one. A tile's registers then sit at its pin arrival plus the
# view's mid insertion delay at each corner. In top run 4 they came 176 ps
# (SS) and 94 ps (FF) after the top's own registers, because the latest
# tile pin was already past the aim and the top's registers were left
# where the tree builder had put them. Now whichever side is early gets a
# delay chain: the top's register tree ahead of its root buffers, or every
# tile pin. A chain's kinds are mixed so that it fits SS and FF together,
# since buffer kinds scale from FF to SS by 1.6 to 1.9 and the tile's own
# tree by another ratio.
proc view_tree_middle {corner} {
  set view [open $::env(MLSE_TILE_VIEWS)/mlse_tile_$corner.lib]
  set text [read $view]
  close $view
  set values {}
  foreach side {min max} {
    if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*\{\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" $text -> value]} {
      utl::error FLW 938 "no ${side}_clock_tree_path in the tile's $corner view"
    }
    lappend values $value
  }
  return [expr {[tcl::mathop::+ {*}$values] / 2.0}]
}
set ::tile_middle [dict create slow [view_tree_middle slow] fast [view_tree_middle fast]]
set ::tile_plans $tile_plans

set latest 0.0
foreach plan $tile_plans {
  set latest [expr {max($latest, [clk_arrival [get_pins [lindex $plan 0]/clk] slow])}]
}
foreach plan $tile_plans {
  lassign $plan name pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set before [clk_arrival [get_pins $name/clk] slow]
  set count [delay_clock_pin [get_pins $name/clk] $latest $location [string map {/ _} $name]]
  utl::info FLW 937 [format "%s/clk: %.1f ps, %d delay buffers to %.1f ps, aimed at the latest tile pin %.1f ps at SS" \
    $name $before $count [clk_arrival [get_pins $name/clk] slow] $latest]
}

# Tiles' mean register arrival less the top's, at SS and FF
proc tiles_against_top {} {
  set mismatch {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach plan $::tile_plans {
      set sum [expr {$sum + [clk_arrival [get_pins [lindex $plan 0]/clk] $corner] + [dict get $::tile_middle $corner]}]
    }
    lappend mismatch [expr {$sum / [llength $::tile_plans] - [mean_clock_arrival clk $corner]}]
  }
  return $mismatch
}

# Delay kinds with their delay at SS and FF driving one buffer (ps)
set ::delay_kinds {
  BUFx4_ASAP7_75t_SL {24.3 14.9}
  BUFx12f_ASAP7_75t_L {17.3 10.1}
  BUFx4_ASAP7_75t_L {29.0 16.2}
  BUFx2_ASAP7_75t_L {26.6 13.8}
}

# A chain ahead of the given load pins, one buffer at a time, each of the
# kind that brings the larger of the two remaining mismatches (from the
# command given, in ps at SS and FF, positive while more delay is wanted)
# down most, measured again after every buffer
proc delay_chain {loads measure location label} {
  set count 0
  while {$count < 24} {
    lassign [{*}$measure] slow fast
    set now [expr {max(abs($slow), abs($fast))}]
    set best ""
    foreach {kind delays} $::delay_kinds {
      lassign $delays delay_slow delay_fast
      set value [expr {max(abs($slow - $delay_slow), abs($fast - $delay_fast))}]
      if {$value < $now - 0.5} {
        set best $kind
        set now $value
      }
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -load_pins $loads -buffer_cell $best -location $location -buffer_name ${label}_clock_delay
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr count
  }
  return $count
}

# The top's register tree: the highest clock buffers below which clk
# reaches registers but no tile or SRAM, grouped by the net that feeds them
proc clock_reach {net} {
  if {[info exists ::reach_memo($net)]} {
    return $::reach_memo($net)
  }
  set macros 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
      set output [expr {[string match ICG* [$master getName]] ? [[$iterm getInst] findITerm GCLK] : [[$iterm getInst] findITerm Y]}]
      if {[$output getNet] ne "NULL"} {
        lassign [clock_reach [$output getNet]] below_macros below_registers
        incr macros $below_macros
        incr registers $below_registers
      }
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  set ::reach_memo($net) [list $macros $registers]
  return $::reach_memo($net)
}

proc register_tree_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    lassign [clock_reach [[$inst findITerm Y] getNet]] macros registers
    if {$macros == 0 && $registers > 0} {
      dict lappend roots [$net getName] "[$inst getName]/A"
    } elseif {$macros > 0} {
      set roots [dict merge $roots [register_tree_roots [[$inst findITerm Y] getNet]]]
    }
  }
  return $roots
}

sta::worst_slack_cmd max
lassign [tiles_against_top] mismatch_slow mismatch_fast
utl::info FLW 955 [format "tiles - top mean register arrival %.1f ps at SS, %.1f ps at FF before the chains" $mismatch_slow $mismatch_fast]
if {$mismatch_slow > 0} {
  set roots [register_tree_roots [[$block findBTerm clk] getNet]]
  dict for {net pins} $roots {
    set loads [get_pins $pins]
    lassign [cell_location [get_cells -of_objects [lindex $loads 0]]] x y
    set count [delay_chain $loads tiles_against_top [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] register_tree]
    utl::info FLW 956 "register tree below $net ([llength $pins] root buffers): $count delay buffers"
  }
} else {
  proc top_against_tiles {} {
    return [lmap value [tiles_against_top] {expr {-$value}}]
  }
  foreach plan $tile_plans {
    lassign $plan name pin_x pin_y
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]]
    set count [delay_chain [get_pins -of_objects $driver -filter "direction == input"] top_against_tiles \
      [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] [string map {/ _} $name]]
  }
}
lassign [tiles_against_top] mismatch_slow mismatch_fast
utl::info FLW 957 [format "tiles - top mean register arrival %.1f ps at SS, %.1f ps at FF" $mismatch_slow $mismatch_fast]

# SRAM clocks
#
# Each SRAM's clock should lead the registers that drive its inputs by
# MLSE_SRAM_CLOCK_LEAD at SS, which covers the SRAM's 50 ps hold without
# hold buffers and keeps the read paths' hold. Its BUFx16f first moves to
# the clk net, driven within 45 um of it, that brings it nearest that
# lead without passing it, counting the wire at 0.5 ps per um at SS. Nets
# of the tiles' and SRAMs' own buffers and delay chains are left out, so
# that no SRAM clock hangs on another's chain. In
# top run 4 the tile's tap was left for the ECO to move, and reorder 1
# ended 35.6 ps ahead, against 80. BUFx4 delay buffers ahead of the
# BUFx16f then take it to the lead, measured after each one.
proc sram_tap {buffer target reach} {
  set input [$buffer findITerm A]
  set own [$input getNet]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$buffer getLocation] buffer_x buffer_y
  set name [$buffer getName]
  set delay [expr {[clk_arrival [get_pins $name/Y] slow] - [clk_arrival [get_pins $name/A] slow]}]
  set best ""
  set best_at [clk_arrival [get_pins $name/Y] slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *clock_buffer* [$inst getName]]
        || [string match *clock_delay* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq $own} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {![sta::is_clock $pin]} {
      continue
    }
    set arrival [clk_arrival $pin slow]
    if {$arrival eq ""} {
      continue
    }
    set at [expr {$arrival + 0.5 * $distance + $delay}]
    if {$at <= $target && $at > $best_at} {
      set best $net
      set best_at $at
    }
  }
  if {$best eq ""} {
    return ""
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [list [$best getName] $best_at]
}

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
  set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  set tap [sram_tap $buffer [expr {$launch - $lead}] 45.0]
  if {$tap ne ""} {
    utl::info FLW 943 [format "%s clock from %s, expected at %.1f ps at SS" $name {*}$tap]
  }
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
