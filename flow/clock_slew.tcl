# Clock slew repair
#
# Both levels' SDC hold every clock pin to 40 ps, while the tree builder
# sizes its stages for a slew target of its own. Each clock net whose
# slowest load is over the target gets a larger clock buffer as its driver,
# as long as that buffer's own input stays sharp, and otherwise a buffer
# halfway to its far half of loads. A port that drives a clock net gets a buffer beside
# it. repair_design leaves clock nets alone, so this is our own.

proc clock_slew_offenders {target} {
  set offenders {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {![dict exists $offenders $net] || [dict get $offenders $net] < $slew} {
      dict set offenders $net $slew
    }
  }
  return $offenders
}

proc cell_location {cell} {
  return [[sta::sta_to_db_inst $cell] getLocation]
}

proc repair_clock_slew {target parasitics {label clock_slew}} {
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set resized 0
  set inserted 0

  for {set round 0} {$round < 12} {incr round} {
    set offenders [clock_slew_offenders $target]
    if {![dict size $offenders]} {
      break
    }
    utl::info FLW 970 "$label round $round: [dict size $offenders] clock nets over $target ps"
    dict for {net slew} $offenders {
      set pins [get_pins -quiet -of_objects $net]
      set driver ""
      set loads {}
      foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
        } else {
          lappend loads $pin
        }
      }

      set driver_name [expr {$driver eq "" ? "port" : [get_full_name $driver]}]
      utl::info FLW 972 "$label: [get_full_name $net] [format %.1f $slew] ps, driver $driver_name, [llength $loads] loads"

      # Port driven: a buffer beside the port
      if {$driver eq ""} {
        set ports [get_ports -quiet -of_objects $net]
        if {![llength $ports]} {
          continue
        }
        if {[llength $loads] == 1 && [string match ${label}_port_* [get_full_name [get_cells -of_objects $loads]]]} {
          continue
        }
        set bterm [sta::sta_to_db_port [lindex $ports 0]]
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -net [get_full_name $net] -buffer_cell BUFx12f_ASAP7_75t_L \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${label}_port_$inserted
        incr inserted
        continue
      }

      # A larger buffer, while its own input stays sharp
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set index [lsearch -exact $sizes $master]
      if {$index >= 0} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set input_slew [get_property $input slew_max]
        if {$index < [llength $sizes] - 1 && $input_slew < 0.8 * $target} {
          replace_cell $cell [lindex $sizes [expr {$index + 1}]]
          incr resized
          continue
        }
      }

      # Far loads, with their centre. A single load gets a repeater.
      if {![llength $loads]} {
        continue
      }
      lassign [cell_location $cell] driver_x driver_y
      set ranked {}
      foreach pin $loads {
        lassign [cell_location [get_cells -of_objects $pin]] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
      }
      set ranked [lsort -integer -index 0 -decreasing $ranked]
      set far [lrange $ranked 0 [expr {max(1, [llength $ranked] / 2) - 1}]]
      set far_pins {}
      set sum_x 0
      set sum_y 0
      foreach entry $far {
        lassign $entry distance pin x y
        lappend far_pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      # Halfway to the far loads, which serves a long wire and a wide
      # cluster alike. Loads within 12 um of a slow driver gain nothing
      # from a repeater, and repeating there again and again would only
      # stack buffers in front of them.
      set count [llength $far]
      set reach [expr {(abs($sum_x / $count - $driver_x) + abs($sum_y / $count - $driver_y)) / double($dbu)}]
      if {$reach < 12.0} {
        continue
      }
      set location [list [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}] [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]]

      # Far loads on a buffer of their own
      insert_buffer -load_pins $far_pins -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
        -buffer_name ${label}_split_$inserted
      incr inserted
    }
    estimate_parasitics $parasitics
  }

  set left [clock_slew_offenders $target]
  utl::info FLW 971 "$label: $resized buffers resized, $inserted inserted, [dict size $left] clock nets still over $target ps"
  return [dict size $left]
}
