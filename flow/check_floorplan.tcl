# Floorplan and scan targets on the placed design
#
# Run through ORFS (make run) with MLSE_STAGE set to a placed result's stem.
# Holds the layout and the flow's settings to the plan: outline and starting
# utilization, pin edges, routing layers, macro orientation, channels and
# keep-outs at the top, the SRF fence in the tile, scan flops and Vt mix.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(MLSE_STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set failures {}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc fail {message} {
  upvar failures failures
  lappend failures $message
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Outline and starting utilization
if {$level eq "mlse_tile"} {
  if {abs($core_width - $core_height) > $row_height} {
    fail "tile core is [microns $core_width] by [microns $core_height] um, not square"
  }
  # Synthesized area, with each plain flop counted as the scan flop that replaces it
  set synthesized [odb::dbDatabase_create]
  odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
  set area 0
  foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master_name [[$inst getMaster] getName]
    regsub {^DFF([HL])QN} $master_name {SDF\1} master_name
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  odb::dbDatabase_destroy $synthesized
  set utilization [expr {$area / (double($core_width) * $core_height)}]
  puts [format "starting utilization %.1f%% (synthesized cells with scan flops)" [expr {100 * $utilization}]]
  if {abs($utilization - 0.52) > 0.02} {
    fail [format "starting utilization %.1f%%, planned 52%%" [expr {100 * $utilization}]]
  }
} else {
  if {$core_width < 2 * $core_height} {
    fail "top core is [microns $core_width] by [microns $core_height] um, not a long rectangle"
  }
}

# Pin edges
if {$level eq "mlse_tile"} {
  set edges {smp_* west dec_* east clk north rst_n north cfg_* north scan_* north}
} else {
  set edges {smp_* west dec_* east clk north axi_clk north rst_n north axi_rst_n north s_axil_* north scan_* north}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$edge eq ""} {
    fail "port $name has no planned edge"
  } elseif {$found ne $edge} {
    fail "port $name is on the $found edge, planned $edge"
  }
}

# Routing layers
set top_layer [expr {$level eq "mlse_tile" ? "M6" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $top_layer"
}
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level eq "mlse_tile" && [$layer getName] ne "M6"} {
          fail "supply pin [$bterm getName] on [$layer getName], planned M6"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        fail "port [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
if {$level eq "mlse_tile"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_number} {
          fail "supply wire of [$net getName] on [[$box getTechLayer] getName], above M6"
          break
        }
      }
    }
  }
}

# Fences: the SRF and the traceback each in an exclusive fence that holds
# every cell of the unit and no other. The traceback's fence stands east of
# the SRF's, and the ACS lines the SRF's west side.
if {$level eq "mlse_tile"} {
  set fences {}
  foreach {name unit} {srf_fence u_srf traceback_fence u_traceback} {
    set region [$block findRegion $name]
    if {$region == "NULL"} {
      fail "no fence $name"
      continue
    }
    if {[$region getRegionType] != "EXCLUSIVE"} {
      fail "fence $name is [$region getRegionType], not EXCLUSIVE"
    }
    dict set fences $unit [list [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]]
  }

  if {[dict size $fences] == 2} {
    set srf [lindex [dict get $fences u_srf] 0]
    set traceback [lindex [dict get $fences u_traceback] 0]
    if {[$traceback xMin] != [$srf xMax]} {
      fail "traceback fence starts at [microns [$traceback xMin]] um, SRF fence ends at [microns [$srf xMax]] um"
    }

    set lining {}
    set bmu_x {}
    set strays 0
    set strip [expr {2 * $dbu}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set name [$inst getName]
      set tap [expr {[[$inst getMaster] getType] == "CORE_WELLTAP"}]
      dict for {unit value} $fences {
        lassign $value fence group
        set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                          [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
        set overlaps [expr {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin] &&
                            [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]}]
        if {[string match $unit/* $name] && !$inside} {
          if {[incr strays] <= 5} {
            fail "$name lies outside its fence"
          }
        }
        if {![string match $unit/* $name] && [$inst getGroup] != $group && $overlaps && !$tap} {
          if {[incr strays] <= 5} {
            fail "$name lies in the fence of $unit"
          }
        }
      }

      # The cell nearest the SRF fence in each row of the strip west of it
      if {[$box xMax] <= [$srf xMin] && [$box xMax] > [$srf xMin] - $strip && !$tap} {
        set row [$box yMin]
        if {![dict exists $lining $row] || [$box xMax] > [lindex [dict get $lining $row] 0]} {
          dict set lining $row [list [$box xMax] $name]
        }
      }
      if {[string match u_bmu/* $name]} {
        lappend bmu_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$strays > 5} {
      fail "... [expr {$strays - 5}] more cells lie on the wrong side of a fence"
    }

    # The ACS abuts the SRF fence when ACS cells are the nearest ones to the
    # fence, within 2 um of its west side, in more than half of the rows
    # where any cell comes that close. Rows of white space don't count.
    set rows [dict size $lining]
    set neighbours {}
    dict for {row nearest} $lining {
      set unit [lindex [split [lindex $nearest 1] /] 0]
      dict incr neighbours [expr {[string match u_* $unit] ? $unit : "top level"}]
    }
    set acs_rows [expr {[dict exists $neighbours u_acs] ? [dict get $neighbours u_acs] : 0}]
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $neighbours]
    puts "SRF fence lined on its west side in $rows rows by: $ranked"
    if {2 * $acs_rows <= $rows} {
      fail "ACS lines only $acs_rows of the $rows rows next to the SRF fence ($ranked)"
    }

    if {[llength $bmu_x] == 0} {
      fail "no u_bmu cells"
    } elseif {[tcl::mathop::+ {*}$bmu_x] / [llength $bmu_x] > [$core xMin] + $core_width / 3} {
      fail "BMU centre is not in the west third of the core"
    }
  }
}

# Macros at the top: orientation, channels and keep-outs
if {$level eq "mlse_top"} {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set tiles {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    lappend macros $inst
    if {$master eq "mlse_tile"} {
      lappend tiles $inst
      set planned R0
    } elseif {[string match *feeder* $name]} {
      set planned MY
    } elseif {[string match *reorder* $name]} {
      set planned R0
    } else {
      fail "macro $name ($master) is not in the plan"
      continue
    }
    if {$orient ne $planned} {
      fail "macro $name is $orient, planned $planned"
    }
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles, planned 8"
  }

  # Neighbouring tiles in a row, and the two rows, at most 12 um apart
  foreach tile $tiles {
    set box [$tile getBBox]
    set east_gap ""
    set south_gap ""
    foreach other $tiles {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] == [$box yMin]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$east_gap eq "" || $gap < $east_gap} {
          set east_gap $gap
        }
      }
      if {[$other_box yMax] <= [$box yMin] && [$other_box xMin] == [$box xMin]} {
        set south_gap [expr {[$box yMin] - [$other_box yMax]}]
      }
    }
    foreach gap [list $east_gap $south_gap] {
      if {$gap ne "" && $gap > 12 * $dbu} {
        fail "channel of [microns $gap] um beside [$tile getName], at most 12 um"
      }
    }
  }

  # No standard cell within a macro's halo
  set crowded 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] + $halo_x && [$box xMax] > [$macro_box xMin] - $halo_x &&
          [$box yMin] < [$macro_box yMax] + $halo_y && [$box yMax] > [$macro_box yMin] - $halo_y} {
        if {[incr crowded] <= 5} {
          fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
        }
      }
    }
  }
  if {$crowded > 5} {
    fail "... [expr {$crowded - 5}] more cells lie within a macro keep-out"
  }
}

# Scan flops, and scan_en on every scan flop and clock gate
set scan_flops 0
set cells 0
set slvt 0
set scan_enable [$block findBTerm scan_en]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isCore] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    fail "[$inst getName] is a plain $master_name"
  }
  if {[regexp {^(SDF|ICG)} $master_name]} {
    incr scan_flops [string match SDF* $master_name]
    # Follow buffers back to the port
    set net [[$inst findITerm SE] getNet]
    set hops 0
    while {$net != "NULL" && [llength [$net getBTerms]] == 0 && $hops < 20} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr hops
    }
    if {$net == "NULL" || [lsearch [$net getBTerms] $scan_enable] < 0} {
      fail "SE of [$inst getName] does not come from scan_en"
    }
  }
}

# Chains: each of the level's own chains traced from its scan_in port, QN
# to SI through buffers and inverters, to its scan_out port. A chain that
# reaches a macro is a tile's and not the level's own. Every chain is held to
# 800 flops on its own, because a mean over the chains hides a long one.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend loads macro [$inst getName]
    } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend loads flop $inst
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend loads port [$bterm getName]
    }
  }
  return $loads
}

set chains 0
set chained 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match scan_in* $bterm]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set end ""
  set seen [dict create]
  while {$net != "NULL"} {
    set loads [chain_loads $net]
    set flops {}
    foreach {kind item} $loads {
      if {$kind eq "flop"} {
        lappend flops $item
      }
    }
    if {[llength $flops] > 1} {
      set end "a branch to [llength $flops] flops"
      break
    }
    if {[llength $flops] == 0} {
      foreach {kind item} $loads {
        if {$kind in {port macro}} {
          set end "$kind $item"
        }
      }
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      set end "a loop at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[string match macro* $end] && $length == 0} {
    continue
  }
  incr chains
  incr chained $length
  puts "chain $bterm: $length flops to [expr {$end eq "" ? "nothing" : $end}]"
  if {![string match port* $end]} {
    fail "chain from $bterm ends at [expr {$end eq "" ? "an open net" : $end}] after $length flops"
  } elseif {$length > 800} {
    fail "chain from $bterm holds $length flops, at most 800"
  }
}
puts "$scan_flops scan flops, $chained of them on $chains chains of the level's own"
if {$chains < 1} {
  fail "no scan chain of the level's own"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain of the level's own"
}

# Vt mix
set share [expr {$cells ? double($slvt) / $cells : 0}]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
if {$share > 0.28} {
  fail [format "SLVT share %.1f%%, at most 28%%" [expr {100 * $share}]]
}
if {[lindex $::env(ASAP7_USE_VT) 0] ne "LVT"} {
  fail "ASAP7_USE_VT starts with [lindex $::env(ASAP7_USE_VT) 0], planned LVT"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures on $level $::env(MLSE_STAGE)"
  exit 1
}
puts "check_floorplan: $level $::env(MLSE_STAGE) passes"
