# Clock branch balance after the tree
#
# Every clock gate's registers, and the free registers of each leaf net,
# form a group. A register-to-register path with little or no logic holds
# only while its capture clock comes no later than its launch clock plus
# the launch register's clock-to-output, less the hold time, the hold
# uncertainty and the OCV on the two clock paths below their common point.
# At FF that budget is about 16 ps for an SDFHx1 with the common point at
# the leaf, and OCV alone takes about 15 ps of it when the common point is
# the tree's root, as it is between two gates (specification, section
# "Clock trees"). So branches are not pulled to one arrival. Instead a
# group that launches more hold-critical paths into other groups than it
# captures from them gets BUFx4 delay buffers ahead of its gate (or of its
# registers' clock pins), as many as those paths need and as the paths it
# captures can give up. Scan paths are left to the chain order, which
# keeps neighbours on one leaf.

set ::balance_dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc balance_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return ""
}

# Groups: a clock gate's CLK pin, or a leaf net's free register pins
proc balance_groups {} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # Hard macros keep the clock that the level set for them
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set head ""
    set leaf $net
    for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]]} {
        set head [get_pins -of_objects $cell -filter "is_clock"]
        break
      }
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
      if {[llength $input] != 1} {
        break
      }
      set net [get_nets -quiet -of_objects $input]
    }
    if {$head ne ""} {
      dict lappend groups [list gate [get_full_name $head]] $pin
    } else {
      dict lappend groups [list leaf [get_full_name $leaf]] $pin
    }
  }
  return $groups
}

proc balance_spread {label groups} {
  foreach corner {slow fast} {
    set times {}
    set means {}
    dict for {key pins} $groups {
      set group_times {}
      foreach pin $pins {
        set time [balance_arrival $pin $corner]
        if {$time ne ""} {
          lappend group_times $time
        }
      }
      if {[llength $group_times]} {
        lappend times {*}$group_times
        lappend means [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
      }
    }
    utl::info FLW 980 [format "balance %s at %s: registers %.1f to %.1f ps, group means %.1f to %.1f ps" \
      $label $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}

proc balance_location {loads} {
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $loads]
  return [list [expr {$x / $count / $::balance_dbu}] [expr {$y / $count / $::balance_dbu}]]
}

# margin: the hold slack aimed for at FF (ps); step: a BUFx4's delay at
# FF ahead of one gate (ps); most: delay buffers a group may get
proc balance_clock_tree {margin {step 14.0} {most 3}} {
  set groups [balance_groups]
  sta::worst_slack_cmd max
  balance_spread before $groups
  set group_of {}
  dict for {key pins} $groups {
    foreach pin $pins {
      dict set group_of [get_full_name [get_cells -of_objects $pin]] $key
    }
  }

  # Functional paths between groups within reach of the margin at FF
  set launched {}
  set captured {}
  set need {}
  set headroom {}
  set reach [expr {$margin + $most * $step + 10.0}]
  foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $reach] {
    set endpoint [get_property $path endpoint]
    set pin_name [get_full_name $endpoint]
    if {[string first / $pin_name] < 0 || [regexp {/(SI|SE)$} $pin_name]} {
      continue
    }
    set start [get_property $path startpoint]
    set launch_cell ""
    if {[string first / [get_full_name $start]] >= 0} {
      set launch_cell [get_cells -quiet -of_objects $start]
    }
    set capture_cell [get_cells -quiet -of_objects $endpoint]
    if {$capture_cell eq "" || ![dict exists $group_of [get_full_name $capture_cell]]} {
      continue
    }
    set to [dict get $group_of [get_full_name $capture_cell]]
    set from port
    if {$launch_cell ne ""} {
      set launch_name [get_full_name $launch_cell]
      if {![dict exists $group_of $launch_name]} {
        continue
      }
      set from [dict get $group_of $launch_name]
    }
    if {$from eq $to} {
      continue
    }
    set slack [get_property $path slack]
    if {$slack < $margin && $from ne "port"} {
      dict incr launched $from
      dict incr captured $to
      dict set need $from [expr {max([expr {[dict exists $need $from] ? [dict get $need $from] : 0.0}], $margin - $slack)}]
    }
    dict set headroom $to [expr {min([expr {[dict exists $headroom $to] ? [dict get $headroom $to] : 1e9}], $slack - $margin)}]
  }

  set delayed 0
  set buffers 0
  dict for {key count} $launched {
    set against [expr {[dict exists $captured $key] ? [dict get $captured $key] : 0}]
    if {$count < 4 || $count <= $against} {
      continue
    }
    set room [expr {[dict exists $headroom $key] ? [dict get $headroom $key] : 1e9}]
    set wanted [expr {min([dict get $need $key], $room)}]
    set stages [expr {min($most, int(floor($wanted / $step + 0.5)))}]
    if {$stages * $step > $room} {
      incr stages -1
    }
    if {$stages < 1} {
      continue
    }
    lassign $key kind name
    set loads [expr {$kind eq "gate" ? [get_pins $name] : [dict get $groups $key]}]
    set location [balance_location $loads]
    set label [string map {/ _ [ _ ] _ . _} $name]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name ${label}_balance
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
    }
    incr delayed
    incr buffers $stages
    utl::info FLW 983 [format "balance: %s %s launches %d hold-critical paths and captures %d, %d delay buffers (worst need %.1f ps, room %.1f ps at FF)" \
      $kind $name $count $against $stages [dict get $need $key] $room]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  utl::info FLW 984 "balance: $buffers delay buffers ahead of $delayed groups"
  balance_spread after $groups
}
