# axi_clk tree against clk
#
# The two clocks leave one source with their rising edges aligned, and the
# paths between them are timed as synchronous. The tree builder balances
# each clock on its own, and the clk registers wait for the tiles'
# insertion delay, so the small axi_clk tree would arrive hundreds of ps
# early. A delay chain at the axi_clk port makes up the difference at SS
# and FF together. Buffers of one kind scale from FF to SS by a single
# ratio, and the clk tree's ratio is lower, because part of its delay is
# wire, so the chain mixes kinds whose ratios run from 1.6 to 1.9. The mix
# is first chosen as a whole (below), and then each step adds a buffer or
# swaps one for another kind, whichever most reduces the larger of the two
# mismatches (no buffer is taken out, since a net deleted there upsets the
# parasitics estimator), with the arrivals measured again after every
# step. The flow runs this after the tree on placement parasitics, and in
# the ECO on extracted parasitics (::mlse_balance_parasitics -extracted),
# where only swaps are made, since a swap keeps the chain's nets and their
# extracted wires.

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

# The mix of kinds is chosen as a whole, since the greedy step below stops
# where no single add or swap helps while changes in numbers do: in the
# sixth top trial it left the chain 18.9 ps late at SS and 22.2 ps early
# at FF, where three more buffers and 25 of them SLVT met both. The mix
# whose predicted mismatches have the smallest larger one is set, with
# between least and most buffers, and the arrivals are measured again, up
# to three times. On extracted parasitics the chain keeps its length.
proc axi_best_mix {slow fast now kinds least most} {
  lassign [dict keys $kinds] k1 k2 k3 k4
  set had {}
  foreach kind [dict keys $kinds] {
    dict set had $kind [expr {[dict exists $now $kind] ? [dict get $now $kind] : 0}]
  }
  # Mismatch with no chain, then each kind's share
  foreach kind [dict keys $kinds] {
    lassign [dict get $kinds $kind] delay_slow delay_fast
    set slow [expr {$slow + [dict get $had $kind] * $delay_slow}]
    set fast [expr {$fast + [dict get $had $kind] * $delay_fast}]
  }
  lassign [dict get $kinds $k1] s1 f1
  lassign [dict get $kinds $k2] s2 f2
  lassign [dict get $kinds $k3] s3 f3
  lassign [dict get $kinds $k4] s4 f4
  set best ""
  set best_value ""
  for {set n1 0} {$n1 <= $most} {incr n1} {
    for {set n2 0} {$n1 + $n2 <= $most} {incr n2} {
      for {set n3 0} {$n1 + $n2 + $n3 <= $most} {incr n3} {
        set n4 [expr {max(0, $least - $n1 - $n2 - $n3)}]
        for {} {$n1 + $n2 + $n3 + $n4 <= $most} {incr n4} {
          set value [worse [expr {$slow - $n1 * $s1 - $n2 * $s2 - $n3 * $s3 - $n4 * $s4}] \
                           [expr {$fast - $n1 * $f1 - $n2 * $f2 - $n3 * $f3 - $n4 * $f4}]]
          if {$best eq "" || $value < $best_value} {
            set best [list $k1 $n1 $k2 $n2 $k3 $n3 $k4 $n4]
            set best_value $value
          }
        }
      }
    }
  }
  return $best
}

set count [llength [axi_chain $block $port]]
set steps 0
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [axi_mismatch] slow fast
  set chain [axi_chain $block $port]
  set now {}
  foreach inst $chain {
    dict incr now [[$inst getMaster] getName]
  }
  set length [llength $chain]
  set most [expr {$parasitics eq "-extracted" ? $length : max(40, $length + 12)}]
  set mix [axi_best_mix $slow $fast $now $kinds $length $most]
  set wanted {}
  foreach {kind number} $mix {
    set had [expr {[dict exists $now $kind] ? [dict get $now $kind] : 0}]
    if {$number > $had} {
      lappend wanted {*}[lrepeat [expr {$number - $had}] $kind]
    }
  }
  if {![llength $wanted]} {
    break
  }
  foreach inst $chain {
    set kind [[$inst getMaster] getName]
    if {[dict get $now $kind] > [dict get $mix $kind] && [llength $wanted]} {
      replace_cell [get_cells [$inst getName]] [lindex $wanted 0]
      set wanted [lrange $wanted 1 end]
      dict incr now $kind -1
      incr steps
      if {$parasitics ne "-extracted"} {
        estimate_parasitics $parasitics
      }
    }
  }
  # The estimate after every buffer: several inserted between two estimates
  # stopped the eighth top trial on EST-0104
  foreach kind $wanted {
    insert_buffer -buffer_cell $kind -net [[$port getNet] getName] -location $location \
      -buffer_name axi_clk_delay_$count
    estimate_parasitics $parasitics
    incr count
    incr steps
  }
  utl::info FLW 954 [format "balance_clocks: mix %s set from %.1f ps at SS, %.1f ps at FF" $mix $slow $fast]
}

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
