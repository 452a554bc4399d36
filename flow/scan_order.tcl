# Scan chains stitched again by clock branch, once the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_chain 800

# Leaf groups within one band of mean arrival at FF share a pass down and
# up the column. On the tile a 5 ps band left 12% less hold to repair on
# SI pins than 10 ps, for 10% more scan wire.
set order_scene fast
set arrival_band 10.0

# First cell behind a net, through buffers: {flop inst}, {port name} or {}
proc scan_order_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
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
    if {[string match SDF* $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock tree cells above a net, root first
proc scan_order_drivers {net} {
  set found {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set found [linsert $found 0 [$driver getName]]
    set input_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $input_pin]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Lists of numbers, element by element
proc scan_order_compare {a b} {
  foreach left $a right $b {
    if {$left eq ""} {
      return -1
    }
    if {$right eq ""} {
      return 1
    }
    if {$left != $right} {
      return [expr {$left < $right ? -1 : 1}]
    }
  }
  return 0
}

proc scan_order_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order_wirelength {order locations} {
  set total 0
  set previous ""
  foreach inst $order {
    lassign [dict get $locations $inst] x y
    if {$previous ne ""} {
      incr total [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    lassign [list $x $y $inst] previous_x previous_y previous
  }
  return $total
}

# Chain links as stitched
#
# Buffers between a flop's QN and the next chain pin stay with that flop,
# and buffers behind scan_in stay with the port, so only SI pins and the
# port buffers' inputs move.
set successor {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set source [scan_order_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 1011 "scan_order: SI of [$inst getName] is not driven by a flop or a scan_in port"
  }
  lassign $source kind key
  if {$kind eq "flop"} {
    set key [$key getName]
  }
  if {[dict exists $successor $key]} {
    utl::error FLW 1012 "scan_order: $key feeds both [[dict get $successor $key] getName] and [$inst getName]"
  }
  dict set successor $key $inst
}

# Every scan flop on one of the level's chains
set reached {}
foreach {clock first count} $::env(MLSE_SCAN_CHAINS) {
  for {set index $first} {$index < $first + $count} {incr index} {
    set key "scan_in\[$index\]"
    while {[dict exists $successor $key]} {
      set inst [dict get $successor $key]
      dict set reached $inst 1
      set key [$inst getName]
    }
  }
}
foreach inst $scan_flops {
  if {![dict exists $reached $inst]} {
    utl::error FLW 1010 "scan_order: [$inst getName] is in no chain"
  }
}

set locations {}
foreach inst $scan_flops {
  dict set locations $inst [scan_order_location $inst]
}

# Clock arrival at every scan flop, midway between early and late
sta::worst_slack_cmd max
set arrival {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $found] != 1} {
    utl::error FLW 1013 "scan_order: no single propagated clock at [get_full_name $pin]"
  }
  dict for {scene time} [lindex $found 1] {
    dict set arrival $inst $scene [sta::time_sta_ui $time]
  }
}
set scenes [lsort [dict keys [dict get $arrival [lindex $scan_flops 0]]]]
if {$order_scene ni $scenes} {
  utl::error FLW 1014 "scan_order: no $order_scene scene among $scenes"
}

set placed {}
foreach {clock first count} $::env(MLSE_SCAN_CHAINS) {

  # Chains of the domain, with the net that feeds each chain pin
  set members {}
  set sizes {}
  set heads {}
  set ends {}
  set tail {}
  set before 0
  for {set index $first} {$index < $first + $count} {incr index} {
    set port_buffer [$block findInst "scan_out_buffer_$index"]
    if {$port_buffer == "NULL"} {
      utl::error FLW 1015 "scan_order: no port buffer for chain $index"
    }
    set end_pin [$port_buffer findITerm A]
    lassign [scan_order_source [$end_pin getNet]] kind last
    if {$kind ne "flop"} {
      utl::error FLW 1015 "scan_order: no flop drives the port buffer of chain $index"
    }
    set key "scan_in\[$index\]"
    if {![dict exists $successor $key]} {
      utl::error FLW 1015 "scan_order: scan_in\[$index\] feeds no flop"
    }
    lappend heads [[[dict get $successor $key] findITerm SI] getNet]
    set chain {}
    while {[dict exists $successor $key]} {
      set inst [dict get $successor $key]
      set key [$inst getName]
      if {[dict exists $placed $inst]} {
        utl::error FLW 1012 "scan_order: $key is reached twice"
      }
      dict set placed $inst $index
      lappend chain $inst
      if {[dict exists $successor $key]} {
        dict set tail $inst [[[dict get $successor $key] findITerm SI] getNet]
      }
    }
    if {[lindex $chain end] != $last} {
      utl::error FLW 1015 "scan_order: chain $index ends on [[lindex $chain end] getName], but its port buffer is driven by [$last getName]"
    }
    dict set tail $last [$end_pin getNet]
    lappend ends $end_pin
    lappend members {*}$chain
    lappend sizes [llength $chain]
    incr before [scan_order_wirelength $chain $locations]
  }

  # Synchronizer pairs
  set firsts {}
  set pair_of {}
  foreach inst $members {
    if {![string match *_sync/meta* [$inst getName]]} {
      continue
    }
    set second [$block findInst [regsub {/meta} [$inst getName] {/q}]]
    if {$second == "NULL" || [lsearch -exact $members $second] < 0} {
      utl::error FLW 1016 "scan_order: no second stage of [$inst getName] on $clock"
    }
    dict set firsts $inst 1
    dict set pair_of $second $inst
  }

  # Leaf groups
  #
  # A synchronizer's first stage goes with its second stage, straight
  # ahead of it, whatever its own leaf.
  set groups {}
  foreach inst $members {
    if {![dict exists $firsts $inst]} {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set group_x {}
  set group_width {}
  set group_arrival {}
  set drivers {}
  dict for {leaf flops} $groups {
    set sum_x 0
    set sum_arrival 0.0
    set west 1e12
    set east -1e12
    foreach inst $flops {
      set x [lindex [dict get $locations $inst] 0]
      incr sum_x $x
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
      set sum_arrival [expr {$sum_arrival + [dict get $arrival $inst $order_scene]}]
    }
    set size [llength $flops]
    dict set group_x $leaf [expr {$sum_x / $size}]
    dict set group_width $leaf [expr {$east - $west}]
    dict set group_arrival $leaf [expr {$sum_arrival / $size}]
    dict set drivers $leaf [scan_order_drivers [[[lindex $flops 0] findITerm CLK] getNet]]
  }

  # Columns west to east, each as long as its chain was
  #
  # A group is placed by its centre, or by each flop's own x where it is
  # wider than a column. Some tree buffers drive a few flops each across
  # most of the tile, and keeping those groups whole cost the tile 430 um
  # of scan wire.
  set core [$block getCoreArea]
  set pitch [expr {([$core xMax] - [$core xMin]) / $count}]
  set units {}
  dict for {leaf flops} $groups {
    foreach inst $flops {
      set unit [list $inst]
      if {[dict exists $pair_of $inst]} {
        set unit [list [dict get $pair_of $inst] $inst]
      }
      lassign [dict get $locations $inst] x y
      if {[dict get $group_width $leaf] <= $pitch} {
        set x [dict get $group_x $leaf]
      }
      lappend units [list $x $leaf $y $unit]
    }
  }
  set units [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $units]]]
  set columns {}
  set column {}
  set filled 0
  set target [lindex $sizes 0]
  foreach entry $units {
    lappend column $entry
    incr filled [llength [lindex $entry 3]]
    if {[llength $columns] < $count - 1 && $filled >= $target} {
      lappend columns $column
      set column {}
      incr target [lindex $sizes [llength $columns]]
    }
  }
  lappend columns $column
  if {[llength $columns] != $count} {
    utl::error FLW 1017 "scan_order: [llength $members] flops on $clock do not fill $count chains"
  }

  # Order within a column
  #
  # Groups are banded by mean arrival, earliest first. Each band runs down
  # the half of the column on the scan_in side and back up the other half,
  # so both ends of the chain stay near the north edge, and the next
  # flop's clock is later by less than about a band. Starting early also
  # helps scan_in, whose hold is checked against the mean arrival.
  #
  # Within a half, groups under one tree cell come together, and the cells
  # at each level are taken in the order of their flops' mean y. Such
  # neighbours share more of the clock path, so the OCV derates take less
  # from their hold.
  set orders {}
  foreach column $columns {
    set index [expr {$first + [llength $orders]}]
    lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found in_x in_y
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found out_x out_y
    set west_first [expr {$in_x <= $out_x}]

    set xs {}
    set column_groups {}
    set subtree_y {}
    set subtree_size {}
    foreach entry $column {
      lassign $entry position leaf height unit
      lassign [dict get $locations [lindex $unit end]] x y
      lappend xs $x
      dict lappend column_groups $leaf $unit
      foreach driver [dict get $drivers $leaf] {
        dict incr subtree_size $driver
        dict incr subtree_y $driver $y
      }
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set earliest 1e30
    dict for {leaf group_units} $column_groups {
      set earliest [expr {min($earliest, [dict get $group_arrival $leaf])}]
    }

    set bands {}
    dict for {leaf group_units} $column_groups {
      set band [expr {int(([dict get $group_arrival $leaf] - $earliest) / $arrival_band)}]
      set sum_x 0
      foreach unit $group_units {
        incr sum_x [lindex [dict get $locations [lindex $unit end]] 0]
      }
      set down [expr {($sum_x / [llength $group_units] < $middle) == $west_first}]
      set key [expr {$down ? 0 : 1}]
      foreach driver [dict get $drivers $leaf] {
        set y [expr {[dict get $subtree_y $driver] / [dict get $subtree_size $driver]}]
        lappend key [expr {$down ? -$y : $y}]
      }
      dict lappend bands $band [list $key $group_units]
    }

    # Nearest flop next within a group
    set order {}
    lassign [list $in_x $in_y] here_x here_y
    foreach band [lsort -integer [dict keys $bands]] {
      foreach entry [lsort -command scan_order_compare -index 0 [dict get $bands $band]] {
        set left [lindex $entry 1]
        while {[llength $left]} {
          set best 0
          set best_distance -1
          set position 0
          foreach unit $left {
            lassign [dict get $locations [lindex $unit 0]] x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $position
              set best_distance $distance
            }
            incr position
          }
          set unit [lindex $left $best]
          set left [lreplace $left $best $best]
          lappend order {*}$unit
          lassign [dict get $locations [lindex $unit end]] here_x here_y
        }
      }
    }
    lappend orders $order
  }

  # Stitch
  set after 0
  for {set column 0} {$column < $count} {incr column} {
    set index [expr {$first + $column}]
    set order [lindex $orders $column]
    set length [llength $order]
    if {$length > $max_chain} {
      utl::error FLW 1018 "scan_order: chain $index would hold $length flops, over $max_chain"
    }
    if {[dict exists $firsts [lindex $order end]]} {
      utl::error FLW 1019 "scan_order: chain $index would end on the synchronizer stage [[lindex $order end] getName]"
    }
    set net [lindex $heads $column]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] != $net} {
        $si disconnect
        $si connect $net
      }
      set net [dict get $tail $inst]
    }
    set end_pin [lindex $ends $column]
    if {[$end_pin getNet] != $net} {
      $end_pin disconnect
      $end_pin connect $net
    }

    # Leaf groups and the largest arrival step to the next flop
    set leaves 0
    set previous ""
    set steps {}
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous eq ""} {
        incr leaves
      } else {
        if {$leaf ne $previous_leaf} {
          incr leaves
        }
        foreach scene $scenes {
          set step [expr {[dict get $arrival $inst $scene] - [dict get $arrival $previous $scene]}]
          if {![dict exists $steps $scene] || $step > [dict get $steps $scene]} {
            dict set steps $scene $step
          }
        }
      }
      set previous $inst
      set previous_leaf $leaf
    }
    set step_text {}
    foreach scene $scenes {
      lappend step_text [format "%.1f ps at %s" [dict get $steps $scene] $scene]
    }
    set wirelength [scan_order_wirelength $order $locations]
    incr after $wirelength
    utl::info FLW 1020 [format "scan_order: chain %d on %s holds %d flops in %d leaf groups, next clock later by at most %s, %.0f um" \
      $index $clock $length $leaves [join $step_text ", "] [expr {double($wirelength) / $dbu}]]
  }
  utl::info FLW 1020 [format "scan_order: chains on %s %.0f um from flop to flop, %.0f um as stitched at placement" \
    $clock [expr {double($after) / $dbu}] [expr {double($before) / $dbu}]]
}

