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

# Hard macros (the top's tiles and SRAMs) as boxes in database units,
# shrunk by half a micron so that a pin on an edge stays outside. No cell
# can sit in one and the top's clock wires go round them: top run 3's ECO
# put the repeaters of the SRAM u_feeder_0/u_ram's clock on a straight
# line across the tile u_tile_0, placement set them down on either side,
# and the wire between them went round the tile at 134 ps of slew.
proc clock_macro_boxes {} {
  if {![info exists ::clock_macro_boxes]} {
    set block [ord::get_db_block]
    set shrink [expr {[$block getDbUnitsPerMicron] / 2}]
    set ::clock_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_macro_boxes [list [expr {[$box xMin] + $shrink}] [expr {[$box yMin] + $shrink}] \
          [expr {[$box xMax] - $shrink}] [expr {[$box yMax] - $shrink}]]
      }
    }
  }
  return $::clock_macro_boxes
}

# Whether the straight line between two points runs through a macro,
# sampled every quarter micron or so
proc clock_line_crosses {x0 y0 x1 y1} {
  set boxes [clock_macro_boxes]
  if {![llength $boxes]} {
    return 0
  }
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 250))}]
  for {set i 0} {$i <= $steps} {incr i} {
    set f [expr {double($i) / $steps}]
    set x [expr {$x0 + $f * ($x1 - $x0)}]
    set y [expr {$y0 + $f * ($y1 - $y0)}]
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        return 1
      }
    }
  }
  return 0
}

# The points of a clock wire from a driver to a load: the straight line
# where it passes no macro, else the shortest path of horizontal and
# vertical runs, with one or two bends, that keeps a micron off every
# macro it goes round. Empty where no such path exists.
proc clock_wire_path {x0 y0 x1 y1} {
  if {![clock_line_crosses $x0 $y0 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x1 $y1]]
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set half [expr {$micron / 2}]
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box [clock_macro_boxes] {
    lassign $box left bottom right top
    lappend xs [expr {$left - $half - $micron}] [expr {$right + $half + $micron}]
    lappend ys [expr {$bottom - $half - $micron}] [expr {$top + $half + $micron}]
  }
  set best {}
  set best_length 0
  foreach ym $ys {
    lappend candidates [list [list $x0 $y0] [list $x0 $ym] [list $x1 $ym] [list $x1 $y1]]
  }
  foreach xm $xs {
    lappend candidates [list [list $x0 $y0] [list $xm $y0] [list $xm $y1] [list $x1 $y1]]
  }
  foreach path $candidates {
    set length 0
    set clear 1
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
      if {[clock_line_crosses $ax $ay $bx $by]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || $length < $best_length)} {
      set best $path
      set best_length $length
    }
  }
  return $best
}

proc clock_path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# The point at a fraction of the way along a path, in microns
proc clock_path_point {path f} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set goal [expr {$f * [clock_path_length $path]}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set run [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$goal <= $run || $b eq [lindex $path end]} {
      set g [expr {$run > 0 ? min(1.0, $goal / $run) : 0.0}]
      return [list [expr {($ax + $g * ($bx - $ax)) / $micron}] [expr {($ay + $g * ($by - $ay)) / $micron}]]
    }
    set goal [expr {$goal - $run}]
  }
}

# parasitics names the estimate made after each round (-placement,
# -global_routing). With -extracted the caller has read parasitics of the
# routed wires, which new nets do not have, so one round is made; a net is
# then mended even where its driver's input is slow too, unless the net
# adds under 5 ps to that slew, and a far single load gets as many
# repeaters as its distance needs at 45 um a stage.
proc repair_clock_slew {target parasitics {label clock_slew} {per_round 0}} {
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set resized 0
  set inserted 0
  set worked {}

  set extracted [expr {$parasitics eq "-extracted"}]
  set rounds [expr {$extracted ? 1 : 20}]
  for {set round 0} {$round < $rounds} {incr round} {
    set offenders [clock_slew_offenders $target]
    if {![dict size $offenders]} {
      break
    }
    utl::info FLW 970 "$label round $round: [dict size $offenders] clock nets over $target ps"
    if {$per_round} {
      set worked {}
    }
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

      # A slow edge into the driver is mended upstream first, unless the
      # net's own slew is well over its input's, and a driver is worked on
      # once a call, or once a round where the caller asks for it, so that
      # no net is split again and again for a slew that is not its own. On
      # placement parasitics the top's nets from the tree builder's
      # long-wire buffers to the leaf buffers (149 ps behind 39 ps inputs)
      # were otherwise never mended.
      if {$driver ne ""} {
        set driver_cell [get_cells -of_objects $driver]
        set driver_inputs [get_pins -of_objects $driver_cell -filter "direction == input"]
        set input_slew 0.0
        foreach input $driver_inputs {
          if {[sta::is_clock $input]} {
            set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
          }
        }
        if {$input_slew > $target && $slew < $input_slew + 5.0} {
          continue
        }
        set key [get_full_name $driver_cell]
        if {[dict exists $worked $key]} {
          continue
        }
        dict set worked $key 1
      }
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

      # A larger buffer, while its own input stays sharp and comes from
      # another buffer. A clock gate's output slows with every fF, so the
      # buffer behind a gate keeps its size.
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set index [lsearch -exact $sizes $master]
      if {$index >= 0} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set input_slew [get_property $input slew_max]
        set feeder [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set fed_by_buffer [expr {$feeder ne "" &&
          [lsearch -exact $sizes [get_property [get_cells -of_objects $feeder] ref_name]] >= 0}]
        # The tree builder's delay buffers keep their size, since they hold
        # its balance
        set delay_buffer [string match delaybuf_* [get_full_name $cell]]
        if {$fed_by_buffer && !$delay_buffer && $index < [llength $sizes] - 1 && $input_slew < 0.8 * $target} {
          replace_cell $cell [lindex $sizes [expr {$index + 1}]]
          incr resized
          continue
        }
      }
      if {![llength $loads]} {
        continue
      }
      lassign [cell_location $cell] driver_x driver_y

      # A single far load gets a repeater halfway. One within 24 um of its
      # driver gains nothing from it, and repeating there again and again
      # would only stack buffers in front of it. On routed wires, a load
      # farther than 45 um gets one repeater for each 45 um, evenly spaced,
      # those nearer the driver first.
      # Where the straight line runs through a macro, the repeaters follow
      # the path round it instead (clock_wire_path).
      if {[llength $loads] == 1} {
        # A macro's load is at its pin, not at the macro's corner
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $loads]]
        if {[[$load_inst getMaster] isBlock]} {
          lassign [[sta::sta_to_db_pin $loads] getAvgXY] found x y
        } else {
          lassign [$load_inst getLocation] x y
        }
        set path [clock_wire_path $driver_x $driver_y $x $y]
        set bent [expr {[llength $path] > 2}]
        if {$bent} {
          set distance [expr {[clock_path_length $path] / double($dbu)}]
        } else {
          set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        }
        if {$distance < 24.0} {
          continue
        }
        if {$extracted && $distance > 45.0} {
          set stages [expr {int(ceil($distance / 45.0))}]
          for {set stage 1} {$stage < $stages} {incr stage} {
            set f [expr {double($stage) / $stages}]
            if {$bent} {
              set location [clock_path_point $path $f]
            } else {
              set location [list [expr {($driver_x + $f * ($x - $driver_x)) / $dbu}] [expr {($driver_y + $f * ($y - $driver_y)) / $dbu}]]
            }
            insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
              -buffer_name ${label}_repeat_$inserted
            incr inserted
          }
          continue
        }
        if {$bent} {
          set location [clock_path_point $path 0.5]
        } else {
          set location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
        }
        insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
          -buffer_name ${label}_repeat_$inserted
        incr inserted
        continue
      }

      # Several loads are split at the median along their wider spread, and
      # the half farther from the driver gets a buffer at its centre, or
      # halfway to it when that lies more than 20 um away
      set points {}
      foreach pin $loads {
        lassign [cell_location [get_cells -of_objects $pin]] x y
        lappend points [list $pin $x $y]
      }
      set xs [lsort -integer [lmap point $points {lindex $point 1}]]
      set ys [lsort -integer [lmap point $points {lindex $point 2}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      set best_pins {}
      set best_reach -1
      foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
          set sum_x [expr {$sum_x + [lindex $point 1]}]
          set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        set centre_x [expr {double($sum_x) / [llength $group]}]
        set centre_y [expr {double($sum_y) / [llength $group]}]
        set reach [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$reach > $best_reach} {
          set best_reach $reach
          set best_pins [lmap point $group {lindex $point 0}]
          # A far group is met halfway, so that the long wire is split too
          set path [clock_wire_path $driver_x $driver_y $centre_x $centre_y]
          if {[llength $path] > 2} {
            set location [clock_path_point $path [expr {$reach > 20.0 * $dbu ? 0.5 : 1.0}]]
          } elseif {$reach > 20.0 * $dbu} {
            set location [list [expr {($centre_x + $driver_x) / 2.0 / $dbu}] [expr {($centre_y + $driver_y) / 2.0 / $dbu}]]
          } else {
            set location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
          }
        }
      }
      # A far half that is only a buffer of an earlier split or repeat is
      # left where it stands within 24 um: in the top trial of tile run 6 a
      # net whose slew was not its own put 14 such buffers in a row in front
      # of four registers. A farther one is met halfway, since the long wire
      # is the slew's cause: left alone, the top's nets from the
      # placer's long-wire buffers to the tiles' clock buffers kept 54 to
      # 130 ps through the ECO of top run 5.
      if {[llength $best_pins] == 1 && $best_reach < 24.0 * $dbu &&
          [regexp {clock_slew.*_(split|repeat)_[0-9]+$} [get_full_name [get_cells -of_objects $best_pins]]]} {
        continue
      }
      insert_buffer -load_pins $best_pins -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
        -buffer_name ${label}_split_$inserted
      incr inserted
    }
    if {!$extracted} {
      estimate_parasitics $parasitics
    }
  }

  set left [clock_slew_offenders $target]
  set shown 0
  foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $left] {
    if {[incr shown] > 10} {
      break
    }
    utl::info FLW 973 "$label: left [get_full_name $net] at [format %.1f $slew] ps"
  }
  utl::info FLW 971 "$label: $resized buffers resized, $inserted inserted, [dict size $left] clock nets still over $target ps"
  return [dict size $left]
}
