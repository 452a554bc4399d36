# Scan chains by placement
#
# Runs after global placement. The scan flops of each clock domain are cut
# into the chains that the domain owns (MLSE_SCAN_CHAINS gives
# "clock first_index count" for each), in columns of equal flop count. A
# chain runs down the west half of its column and back up the east half,
# so that both of its ends lie near the scan pins on the north edge, and a
# buffer at the port drives each scan output. SDFH has only QN, so every
# chain inverts at each flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Clock of a flop, through clock gates and buffers to a port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock == ""} {
    utl::error FLW 930 "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
}

set longest 0
foreach {clock first count} $::env(MLSE_SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 931 "scan_stitch: no scan flops on $clock"
  }

  # Columns of equal count, west to east
  set by_x {}
  foreach inst [dict get $flops $clock] {
    lappend by_x [list {*}[scan_location $inst] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  dict unset flops $clock

  for {set column 0} {$column < $count} {incr column} {
    set start [expr {$column * $total / $count}]
    set end [expr {($column + 1) * $total / $count - 1}]
    set members [lrange $by_x $start $end]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 2]
    }

    # A synchronizer's first stage goes straight ahead of its second
    # stage, so that no chain ends on it and its scan output feeds only
    # the flop behind it.
    set firsts {}
    foreach inst $order {
      if {[string match *_sync/meta* [$inst getName]]} {
        lappend firsts $inst
      }
    }
    foreach inst $firsts {
      set second [$block findInst [regsub {/meta} [$inst getName] {/q}]]
      if {$second == "NULL"} {
        utl::error FLW 932 "scan_stitch: no second stage behind [$inst getName]"
      }
      set order [lsearch -all -inline -not -exact $order $inst]
      set position [lsearch -exact $order $second]
      set order [linsert $order $position $inst]
    }
    if {[string match *_sync/meta* [[lindex $order end] getName]]} {
      utl::error FLW 933 "scan_stitch: chain [expr {$first + $column}] ends on a synchronizer"
    }

    # Stitch: scan_in, then QN of each flop into SI of the next, then scan_out
    set index [expr {$first + $column}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 934 "scan_stitch: no scan ports for chain $index"
    }
    set previous [$scan_in getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $qn connect $previous
      }
    }

    # scan_out is tied low in the RTL until here
    set old [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$previous getBTerms]] > 0} {
      utl::error FLW 935 "scan_stitch: the last flop of chain $index already drives a port"
    }

    # A buffer at the port drives the scan output
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [$scan_out getFirstPinLocation] found port_x port_y
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
      [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $old
    }

    set length [llength $order]
    set longest [expr {max($longest, $length)}]
    utl::info FLW 936 "scan_stitch: chain $index on $clock holds $length flops"
  }
}

foreach clock [dict keys $flops] {
  utl::error FLW 937 "scan_stitch: [llength [dict get $flops $clock]] flops on $clock are in no chain"
}

# Tie cells that drove SI or scan_out and have no load left
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 938 "scan_stitch: longest chain $longest flops"
