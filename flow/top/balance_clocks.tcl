# axi_clk tree against clk
#
# The two clocks leave one source with their rising edges aligned, and the
# paths between them are timed as synchronous. The tree builder balances
# each clock on its own, and the clk registers wait for the tiles'
# insertion delay, so the small axi_clk tree would arrive hundreds of ps
# early. A delay chain at the axi_clk port makes up the difference at SS
# and FF together. Buffers of one kind scale from FF to SS by a single
# ratio, and the clk tree's ratio is lower, because part of its delay is
# wire, so the chain mixes kinds whose ratios run from 1.6 to 1.9. Each
# step adds a buffer or swaps one for another kind, whichever most reduces
# the larger of the two mismatches (no buffer is taken out, since a net
# deleted there upsets the parasitics estimator), and the arrivals are measured
# again after every step. The flow runs this after the tree on placement
# parasitics, and in the ECO on extracted parasitics (::mlse_balance_parasitics
# -extracted), where only swaps are made, since a swap keeps the chain's
# nets and their extracted wires.

set kinds {
  BUFx4_ASAP7_75t_SL {24.3 14.9}
  BUFx12f_ASAP7_75t_L {17.3 10.1}
  BUFx4_ASAP7_75t_L {29.0 16.2}
  BUFx2_ASAP7_75t_L {26.6 13.8}
}

set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 4.0}]]
set parasitics [expr {[info exists ::mlse_balance_parasitics] ? $::mlse_balance_parasitics : "-placement"}]

proc axi_mismatch {} {
  set mismatch {}
  foreach corner {slow fast} {
    lappend mismatch [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]
  }
  return $mismatch
}

proc worse {slow fast} {
  return [expr {max(abs($slow), abs($fast))}]
}

# The chain, port first
proc axi_chain {block port} {
  set chain {}
  set net [$port getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axi_clk_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# On extracted parasitics the chain keeps its length, and the mix of kinds
# is chosen as a whole: the greedy step below stops where no single swap
# helps, while swaps of one kind for another in numbers do. The mix whose
# predicted mismatches have the smallest larger one is set, and the
# arrivals are measured again, up to three times.
proc axi_best_mix {slow fast now kinds} {
  set names [dict keys $kinds]
  set total [llength [concat {*}[lmap {kind count} $now {lrepeat $count $kind}]]]
  set best ""
  set best_value ""
  proc mixes {names total} {
    if {[llength $names] == 1} {
      return [list [list [lindex $names 0] $total]]
    }
    set found {}
    for {set n 0} {$n <= $total} {incr n} {
      foreach rest [mixes [lrange $names 1 end] [expr {$total - $n}]] {
        lappend found [concat [list [lindex $names 0] $n] $rest]
      }
    }
    return $found
  }
  foreach mix [mixes $names $total] {
    set s $slow
    set f $fast
    foreach {kind count} $mix {
      set had [expr {[dict exists $now $kind] ? [dict get $now $kind] : 0}]
      lassign [dict get $kinds $kind] delay_slow delay_fast
      set s [expr {$s - ($count - $had) * $delay_slow}]
      set f [expr {$f - ($count - $had) * $delay_fast}]
    }
    set value [worse $s $f]
    if {$best eq "" || $value < $best_value} {
      set best $mix
      set best_value $value
    }
  }
  return $best
}

set steps 0
if {$parasitics eq "-extracted"} {
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [axi_mismatch] slow fast
    set chain [axi_chain $block $port]
    set now {}
    foreach inst $chain {
      dict incr now [[$inst getMaster] getName]
    }
    set mix [axi_best_mix $slow $fast $now $kinds]
    set surplus {}
    set wanted {}
    foreach {kind count} $mix {
      set had [expr {[dict exists $now $kind] ? [dict get $now $kind] : 0}]
      if {$count > $had} {
        lappend wanted {*}[lrepeat [expr {$count - $had}] $kind]
      }
    }
    if {![llength $wanted]} {
      break
    }
    foreach inst $chain {
      set kind [[$inst getMaster] getName]
      set target [dict get [dict merge {} $mix] $kind]
      if {[dict get $now $kind] > $target && [llength $wanted]} {
        replace_cell [get_cells [$inst getName]] [lindex $wanted 0]
        set wanted [lrange $wanted 1 end]
        dict incr now $kind -1
        incr steps
      }
    }
    utl::info FLW 954 [format "balance_clocks: mix %s set from %.1f ps at SS, %.1f ps at FF" $mix $slow $fast]
  }
}

set count [llength [axi_chain $block $port]]
while {$parasitics ne "-extracted"} {
  lassign [axi_mismatch] slow fast
  set now [worse $slow $fast]
  set best ""
  set best_value $now
  foreach {kind delays} $kinds {
    lassign $delays delay_slow delay_fast
    set value [worse [expr {$slow - $delay_slow}] [expr {$fast - $delay_fast}]]
    if {$parasitics ne "-extracted" && $value < $best_value - 0.5} {
      set best [list add $kind]
      set best_value $value
    }
  }
  set chain [axi_chain $block $port]

  # One buffer of the chain swapped for another kind
  set seen {}
  foreach inst $chain {
    set kind [[$inst getMaster] getName]
    if {[dict exists $seen $kind]} {
      continue
    }
    dict set seen $kind 1
    lassign [dict get $kinds $kind] old_slow old_fast
    foreach {other delays} $kinds {
      if {$other eq $kind} {
        continue
      }
      lassign $delays delay_slow delay_fast
      set value [worse [expr {$slow - $delay_slow + $old_slow}] [expr {$fast - $delay_fast + $old_fast}]]
      if {$value < $best_value - 0.5} {
        set best [list swap [list $inst $other]]
        set best_value $value
      }
    }
  }
  if {$best eq "" || $steps == 120} {
    break
  }

  lassign $best action what
  if {$action eq "add"} {
    insert_buffer -buffer_cell $what -net [[$port getNet] getName] -location $location \
      -buffer_name axi_clk_delay_$count
    incr count
  } else {
    lassign $what inst kind
    replace_cell [get_cells [$inst getName]] $kind
  }
  if {$parasitics ne "-extracted"} {
    estimate_parasitics $parasitics
  }
  incr steps
}
lassign [axi_mismatch] slow fast
set kinds_used {}
foreach inst [axi_chain $block $port] {
  dict incr kinds_used [[$inst getMaster] getName]
}
utl::info FLW 951 [format "balance_clocks: %d steps, chain %s, clk - axi_clk mean register arrival %.1f ps at SS, %.1f ps at FF" \
  $steps $kinds_used $slow $fast]
