# Specification targets of one level that sign-off does not measure

read_db $::env(TARGETS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0

proc target {name figure limit verdict} {
  global level failures
  puts [format "TARGET %-10s %-24s %-34s %-16s %s" $level $name $figure $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc verdict {passes} {
  return [expr {$passes ? "PASS" : "FAIL"}]
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc inside {box fence} {
  expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}
}

proc overlaps {box fence} {
  expr {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin] &&
        [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]}
}

# Taps, fill and decap are physical only and left out of every count
proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match ENDCAP* [[$inst getMaster] getType]]}
}

# Cell utilization
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
set slvt 0
set tiles 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr tiles [expr {[$master getName] eq "mlse_tile"}]
    set free [expr {$free - double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {![$master isCore] || [physical $inst]} {
    incr left_out
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
  incr slvt [string match *_SL [$master getName]]
}
puts "$cells standard cells counted, $left_out taps, fill, decap and other physical cells left out"
if {$cells == 0} {
  target "cell utilization" "no standard cells" "report" FAIL
} else {
  target "cell utilization" [format "%.1f%% of %.0f um2" [expr {100 * $cell_area / $free}] \
    [expr {$free / $dbu / $dbu}]] "report" REPORT
}

# Vt mix
if {$cells} {
  set share [expr {100.0 * $slvt / $cells}]
  target "SLVT share" [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most 28%" [verdict [expr {$share <= 28}]]
  puts "CELLS $level slvt $slvt cells $cells tiles $tiles"
}

# Scan chains: from every scan_out back through buffers, inverters and
# each SDF flop's QN to SI, until a scan_in port. At the top, a chain through
# a tile takes the tile's own figure for the chain between those pins.
set tile_chains {}
if {[info exists ::env(TARGETS_TILE_CHAINS)]} {
  set tile_chains $::env(TARGETS_TILE_CHAINS)
}
set on_chain {}
set reached {}
set longest 0
set broken 0
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    scan_in* { lappend scan_ins [$bterm getName] }
    scan_out* { lappend scan_outs [$bterm getName] }
  }
}
foreach port [lsort -dictionary $scan_outs] {
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set fault ""
  for {set hops 0} {$hops < 100000} {incr hops} {
    if {$net == "NULL"} {
      set fault "an unconnected pin"
      break
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      if {![string match scan_in* $source]} {
        set fault "input port $source"
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set fault "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        set fault "[$inst getName], already on [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $port
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "mlse_tile"} {
      if {![dict exists $tile_chains $pin]} {
        set fault "[$inst getName]/$pin, whose tile chain is broken or unmeasured"
        break
      }
      lassign [dict get $tile_chains $pin] tile_source tile_flops
      incr flops $tile_flops
      set net [[$inst findITerm $tile_source] getNet]
    } else {
      set fault "[$inst getName]/$pin ($master)"
      break
    }
  }
  if {$hops == 100000} {
    set fault "no end after $hops steps"
  }
  if {$fault eq "" && [dict exists $reached $source]} {
    set fault "$source, shared with [dict get $reached $source]"
  }
  if {$fault ne ""} {
    if {[incr broken] <= 5} {
      target "scan chain $port" "broken at $fault" "from a scan_in" FAIL
    }
    continue
  }
  dict set reached $source $port
  set longest [expr {max($longest, $flops)}]
  puts "CHAIN $level $port $source $flops"
}
if {$broken > 5} {
  target "scan chains" "[expr {$broken - 5}] more broken" "none broken" FAIL
}
target "scan_in ports on chains" "[dict size $reached] of [llength $scan_ins]" "all" \
  [verdict [expr {[dict size $reached] == [llength $scan_ins]}]]

set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {![llength $scan_outs]} {
  target "longest scan chain" "no scan_out ports" "at most 800" FAIL
} else {
  target "longest scan chain" "$longest flops on [llength $scan_outs] chains" "at most 800" \
    [verdict [expr {$longest <= 800 && !$broken}]]
}
target "scan flops off chains" $loose "none" [verdict [expr {$loose == 0}]]

# SRF fence, by the rule of the floorplan check: every u_srf cell inside
# srf_fence, no other cell in it, and ACS cells nearest to its west side in
# more than half of the rows within 2 um of it. Fill and decap are left out
# here, because after routing they stand in every gap.
if {$level eq "mlse_tile"} {
  set region [$block findRegion srf_fence]
  if {$region == "NULL" || ![llength [$region getBoundaries]]} {
    target "SRF fence" "no region srf_fence" "exists" FAIL
  } else {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set members 0
    set outside {}
    set intruders {}
    set lining {}
    set strip [expr {2 * $dbu}]
    foreach inst [$block getInsts] {
      if {[physical $inst]} {
        continue
      }
      set box [$inst getBBox]
      set name [$inst getName]
      if {[string match u_srf/* $name]} {
        incr members
        if {![inside $box $fence]} {
          lappend outside $name
        }
      } elseif {[$inst getGroup] != $group && [overlaps $box $fence]} {
        lappend intruders $name
      }
      # Clock, hold and repair buffers belong to no unit. The legalizer keeps
      # them out of the exclusive fence, so they stand along its edge and
      # are passed over here: the nearest unit cell must be the ACS's.
      if {[string first / $name] < 0} {
        continue
      }
      if {[$box xMax] <= [$fence xMin] && [$box xMax] > [$fence xMin] - $strip} {
        set row [$box yMin]
        if {![dict exists $lining $row] || [$box xMax] > [lindex [dict get $lining $row] 0]} {
          dict set lining $row [list [$box xMax] $name]
        }
      }
    }
    set box_text "[microns [$fence xMin]] [microns [$fence yMin]] [microns [$fence xMax]] [microns [$fence yMax]]"
    puts "srf_fence ([$region getRegionType]) at $box_text um, $members u_srf cells"
    target "SRF cells in fence" "[llength $outside] of $members outside" "none outside" \
      [verdict [expr {$members > 0 && ![llength $outside]}]]
    foreach name [lrange $outside 0 4] {
      puts "  outside: $name"
    }
    target "other cells in fence" [llength $intruders] "none" [verdict [expr {![llength $intruders]}]]
    foreach name [lrange $intruders 0 4] {
      puts "  inside: $name"
    }
    set acs_rows 0
    dict for {row nearest} $lining {
      incr acs_rows [string match u_acs/* [lindex $nearest 1]]
    }
    set rows [dict size $lining]
    target "ACS against SRF fence" "$acs_rows of $rows rows" "more than half" \
      [verdict [expr {$rows > 0 && 2 * $acs_rows > $rows}]]
  }
}

# Channels between tiles: from each tile to its nearest neighbour east and
# south among the tiles that share part of its rows or columns
if {$level eq "mlse_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
      lappend tiles $inst
    }
  }
  set channels {}
  foreach tile $tiles {
    set box [$tile getBBox]
    set east ""
    set south ""
    foreach other $tiles {
      set other_box [$other getBBox]
      if {$other == $tile} {
        continue
      }
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$east eq "" || $gap < $east} {
          set east $gap
        }
      }
      if {[$other_box yMax] <= [$box yMin] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set gap [expr {[$box yMin] - [$other_box yMax]}]
        if {$south eq "" || $gap < $south} {
          set south $gap
        }
      }
    }
    foreach {side gap} [list east $east south $south] {
      if {$gap ne ""} {
        lappend channels [list $gap "[$tile getName] $side"]
      }
    }
  }
  if {[llength $tiles] != 8 || ![llength $channels]} {
    target "tile channels" "[llength $tiles] tiles, [llength $channels] channels" "8 tiles" FAIL
  } else {
    lassign [lindex [lsort -integer -index 0 -decreasing $channels] 0] widest where
    set narrowest [lindex [lsort -integer -index 0 $channels] 0 0]
    target "tile channels" "[microns $widest] um ($where), [llength $channels] channels from [microns $narrowest]" \
      "at most 12 um" [verdict [expr {$widest <= 12 * $dbu}]]
  }
}

puts "TARGETS $level done, $failures failures"
exit [expr {$failures ? 1 : 0}]
