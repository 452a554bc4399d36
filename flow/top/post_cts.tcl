# Top clock tree, second part: SRAM clocks tapped ahead of their registers,
# a buffer beside each tile's clk pin, axi_clk balanced against clk, then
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
# gets its own buffer beside its pin instead, fed from the net above its
# leaf buffer, so that it keeps its number of stages. The tile was signed
# off with a BUFx4 at its pin, and a BUFx12f gives it a sharper edge.
set tile_plans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set leaf [$pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 945 "[$inst getName]/clk is not driven by a clock buffer"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lappend tile_plans [list [$inst getName] $pin $pin_x $pin_y $driver]
}

# A clock pin on a buffer of its own, fed from the net above a tree buffer
proc hang_clock_pin {block pin pin_x pin_y feeder master name} {
  set parent [[$feeder findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  return $parent
}

set leaf_drivers {}
foreach plan $tile_plans {
  lassign $plan name pin pin_x pin_y driver
  hang_clock_pin $block $pin $pin_x $pin_y $driver BUFx12f_ASAP7_75t_L [string map {/ _} $name]
  dict set leaf_drivers [$driver getName] $driver
}

# Leaf buffers left with nothing but the tree builder's dummy loads go
dict for {name driver} $leaf_drivers {
  set net [[$driver findITerm Y] getNet]
  set others {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    continue
  }
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  utl::info FLW 947 "leaf buffer $name removed with [llength $dummies] dummy loads"
}

# Clock slew before the SRAM taps are chosen, since the tree's arrivals
# are not worth reading with slow edges
source $::env(MLSE_ROOT)/flow/clock_slew.tcl
estimate_parasitics -placement
repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET) -placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Clock tree buffers of clk, the candidate taps
set taps {}
foreach pin [get_pins -hierarchical */Y] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![string match BUF* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [clk_arrival $pin slow]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list [sta::sta_to_db_inst $cell] $arrival {*}[db_location $cell]]
}
utl::info FLW 943 "[llength $taps] clk tree buffers as taps"

# SRAM taps
#
# Each SRAM's clock leads the mean arrival of the registers that drive its
# inputs by MLSE_SRAM_CLOCK_LEAD at SS, which covers the SRAM's 50 ps hold
# without hold buffers and gives the read paths the same time. A BUFx16f
# beside the clock pin drives its 25 fF, fed from the tree buffer whose
# output arrival fits best, with a penalty for distance. The delay from
# the tap to the pin is taken as 35 ps at first, then measured, and each
# SRAM is moved once to a better tap with the delay it showed.
set tap_radius 80.0
set lead $::env(MLSE_SRAM_CLOCK_LEAD)

proc choose_tap {taps used pin_x pin_y target radius dbu} {
  set best ""
  set best_score 0
  foreach tap $taps {
    lassign $tap inst arrival x y
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $radius} {
      continue
    }
    set score [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $tap
      set best_score $score
    }
  }
  return $best
}

set sram_plans {}
foreach entry $::mlse_sram_clocks {
  lassign $entry name root_net
  set sram [get_cells $name]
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
  set pin [[sta::sta_to_db_inst $sram] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  dict set sram_plans $name [list $buffer $pin_x $pin_y $launch [llength $arrivals] 35.0]
}

for {set pass 0} {$pass < 2} {incr pass} {
  set used {}
  dict for {name plan} $sram_plans {
    lassign $plan buffer pin_x pin_y launch count delay
    set target [expr {$launch - $lead - $delay}]
    set tap [choose_tap $taps $used $pin_x $pin_y $target $tap_radius $dbu]
    if {$tap eq ""} {
      utl::error FLW 944 "no clk tree buffer within $tap_radius um of $name/clk"
    }
    lassign $tap inst arrival x y
    dict set used [$inst getName] 1
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$inst findITerm Y] getNet]
    dict set sram_plans $name [list $buffer $pin_x $pin_y $launch $count $delay $inst $arrival]
    utl::info FLW 946 [format "%s pass %d: %d launching registers at %.1f ps, tap aimed at %.1f ps, %s at %.1f ps" \
      $name $pass $count $launch $target [$inst getName] $arrival]
  }

  estimate_parasitics -placement
  repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET) -placement clock_slew_sram_$pass
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name plan} $sram_plans {
    lassign $plan buffer pin_x pin_y launch count delay inst arrival
    set at [clk_arrival [get_pins $name/clk] slow]
    utl::info FLW 948 [format "%s pass %d: clock at %.1f ps, %.1f ps ahead of its launching registers at SS, %.1f ps after its tap" \
      $name $pass $at [expr {$launch - $at}] [expr {$at - $arrival}]]
    dict set sram_plans $name [list $buffer $pin_x $pin_y $launch $count [expr {$at - $arrival}]]
  }
}

# Repeaters left with no load once an SRAM moved to another tap
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clock_slew_sram_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
estimate_parasitics -placement

foreach plan $tile_plans {
  set name [lindex $plan 0]
  set pin [get_pins $name/clk]
  utl::info FLW 949 [format "%s/clk: %.1f ps at SS, slew %.1f ps" $name [clk_arrival $pin slow] [get_property $pin slew_max]]
}

# axi_clk against the repaired clk tree
repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET) -placement
estimate_parasitics -placement
source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl
source $::env(MLSE_ROOT)/flow/post_cts.tcl
