# Top clock tree, second part: SRAM clocks on the register tree, axi_clk
# balanced against clk, then the same timing repair as the tile's

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers of the register tree, by the clock root their net hangs on
proc clock_root {net} {
  for {set depth 0} {$depth < 512} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[lindex [$driver getITerms] 0] getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

foreach entry $::mlse_sram_clocks {
  lassign $entry name root_net
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root [clock_root [$block findNet $root_net]]

  # Nearest leaf net of the same clock that drives flops
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      if {[clock_root $leaf] eq $root} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 941 "no register leaf of $root for $name"
  }
  # The SRAM gets a buffer of its own beside it, driven from the net above
  # that leaf, so that it sees as many buffer stages as the leaf's flops
  # without loading the leaf (one leaf with an SRAM on it gave a flop 185 ps
  # of clock slew in the rehearsal run).
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "${name}_clock_buffer"]
  set sram_clock [odb::dbNet_create $block "${name}_clock"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "$name clock from [$parent getName] through its own [[$leaf_driver getMaster] getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from the leaf"
}

source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl

# Hold at the SRAM inputs (50 ps in their Liberty) and across the long
# clock branches takes more buffers than the stock limit of 20% of the cells
set ::mlse_repair_args {-max_buffer_percent 60}
source $::env(MLSE_ROOT)/flow/post_cts.tcl
