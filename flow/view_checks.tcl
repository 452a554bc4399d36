# Setup and hold arcs with the level's derates, clock-to-output arcs at
# the ports with their earliest and latest arrivals, and the inputs'
# transition limits and capacitance ranges
#
# write_timing_model takes the SDC's derates out while it times the level,
# and the parent derates only a view's delay arcs, never its checks, so the
# tile's hold arcs came out 6 to 13 ps kind at FF. Each check arc is timed
# again here with the derates in, as the tool's own sum (data delay from the
# port, against the capture clock's latency, plus the register's check, at
# the worst endpoint), and written as a table over the slews at the clock
# pin and at the input, which the tool leaves at zero. Clock slews go up to
# the 40 ps clock-path limit and data slews to twice the library's 320 ps.
# Between 320 and 640 ps the margins bend, and in release run 2, whose top
# drove some tile inputs at about 540 ps, the view read hold up to 5 ps
# more kindly there than flat timing did; the inputs' transition limit
# below keeps the top at or under 320 ps, where the points stand closer.
#
# Sourced at the global level of abstract.tcl, whose names (name, liberty,
# corner, views, spef) it reads and leaves as they are.
set clock_slews {5 20 40}
set data_slews {5 25 60 120 200 320 640}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# {port clock_port timing_type rise|fall} to the margin in ps. Inputs
# whose paths a set_max_delay bounds (the asynchronous resets into their
# synchronizers) are listed in ::path_delay_ports instead: the tool writes
# their bound as a setup arc against the capture clock's latency, which is
# not a check that the derates change, so their arcs stay as written.
proc check_margins {} {
  set clock_ports [clock_port_names]
  set margins {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
      continue
    }
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 2]
      foreach end $ends {
        if {[$end is_path_delay]} {
          dict set ::path_delay_ports $port_name 1
          continue
        }
        if {[$end is_output_delay] || [$end is_unconstrained]} {
          continue
        }
        set start [[lindex [get_property $end points] 0] arrival]
        set data [expr {[$end data_arrival_time] - $start}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set margin [expr {($data - $latency + [$end margin]) * 1e12}]
        } else {
          set check hold
          set margin [expr {($latency - $data + [$end margin]) * 1e12}]
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        foreach source [get_property [$end target_clk] sources] {
          set key [list $port_name [get_full_name $source] ${check}_$edge $transition]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

proc set_boundary_slews {clock_slew data_slew} {
  set clock_ports [clock_port_names]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      set_input_transition $clock_slew $port
    } else {
      set_input_transition $data_slew $port
    }
  }
}

# The latest slew at the cells that an input drives inside the level
proc inner_slews {} {
  set clock_ports [clock_port_names]
  set slews {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set worst {}
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "no net of input $name"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach transition {rise fall} {
        set slew [get_property $load slew_max_$transition]
        if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
          set worst $slew
        }
      }
    }
    if {$worst ne ""} {
      dict set slews $name $worst
    }
  }
  return $slews
}

# Margins at every pair of boundary slews, and the inner slews at each
# data slew
set ::path_delay_ports {}
set tables {}
set inner {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_boundary_slews $clock_slew $data_slew
    dict for {key margin} [check_margins] {
      dict lappend tables $key $margin
    }
    if {$clock_slew == [lindex $clock_slews 0]} {
      dict for {input_name slew} [inner_slews] {
        dict lappend inner $input_name $slew
      }
    }
  }
}

# Transition limit of each input: the slew at the port at which the
# latest slew at a cell that it drives inside the level reaches the kit's
# 320 ps (interpolated between the data slews above), and no more than
# 320 ps. write_timing_model gives inputs no limit, so the top drove tile
# inputs in release run 2 over 300 um of unbuffered wire, at up to 1.46 ns
# at the hold cells behind them, which neither level's sign-off saw.
set cell_slew_limit 320
set input_limits {}
dict for {input_name slews} $inner {
  if {[llength $slews] != [llength $data_slews]} {
    error "$liberty: $input_name has inner slews at [llength $slews] of [llength $data_slews] data slews"
  }
  if {[lindex $slews 0] > $cell_slew_limit} {
    error "$liberty: $input_name gives [lindex $slews 0] ps inside at [lindex $data_slews 0] ps at the port"
  }
  set limit $cell_slew_limit
  for {set point 1} {$point < [llength $data_slews]} {incr point} {
    set low [lindex $slews $point-1]
    set high [lindex $slews $point]
    if {$high > $cell_slew_limit} {
      set from [lindex $data_slews $point-1]
      set to [lindex $data_slews $point]
      set limit [expr {min($limit, $from + ($cell_slew_limit - $low) * ($to - $from) / ($high - $low))}]
      break
    }
  }
  dict set input_limits $input_name $limit
}

# Capacitance of each input's net inside the level, as a range. The kit's
# pins have a capacitance range, whose low end OpenSTA takes on early
# paths, but write_timing_model writes one figure, the net's whole
# capacitance at the high end, and the parent's driver then sees it
# without the resistance of the level's wire, which hides part of it in
# flat timing. So the top read data up to 2.5 ps later into a tile at SS
# than flat timing did (smp_data[6] of u_tile_0 in release run 2) and
# 2.2 ps at FF (scan_in[2], behind 4 ps of the tile's own wire). The range
# runs from the load pins' least capacitance, without the wire, to the
# whole net's most: the early end gives the parent's driver its fastest
# edge, and the late end its slowest.
proc input_capacitances {} {
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![llength [get_nets -quiet $name]]} {
      continue
    }
    set text [sta::redirect_string_begin; report_net -digits 5 $name; sta::redirect_string_end]
    if {![regexp {Pin capacitance:\s*(-?[0-9.]+)(?:-([0-9.]+))?} $text -> low pin_high]
        || ![regexp {Total capacitance:\s*(-?[0-9.]+)(?:-([0-9.]+))?} $text -> total_low high]} {
      error "cannot read the capacitance of $name in '$text'"
    }
    if {$high eq ""} {
      set high $total_low
    }
    dict set found $name [list $low $high]
  }
  return $found
}
set input_caps [input_capacitances]

# The same sums without derates, at the tool's zero slews, must give the
# tool's own figures, or the tables are not of the tool's arcs
unset_timing_derate
set_boundary_slews 0 0
set plain [check_margins]

# Clock-to-output arcs. write_timing_model writes one arc an output, from
# the latest arrival at the port's driver with the pins' largest
# capacitance, at zero clock slew, and without the level's wire from that
# driver to the port, whose capacitance it gives the port instead. At the
# top, a view's one arc serves early and late paths alike, so the top
# read the tile's clock-to-output about 11 ps (FF) and 21 ps (SS) later
# than flat timing on early paths (dec_data[0] of tile run 10), where it
# times hold. Each output is timed again here without derates, as the
# tool does, at the port itself, over the clock slews above and the
# tool's loads, and written as two arcs: the latest arrivals and the
# earliest. OpenSTA keeps only the first of two timing groups between the
# same pins unless they differ in a condition, so the second, earliest
# one carries an sdf_cond of its own (no when, so it is never disabled);
# OpenSTA then takes the later of the two on late paths and the earlier on
# early ones. The port's capacitance is then 0, since the tables already
# hold the level's own wire.
set delay_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

proc read_parasitics_again {} {
  if {[file exists $::spef]} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}

# {port rise|fall min|max} to {arrival slew} in ps, from the clock's
# rising edge at the clock port
proc output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach delay {min max} {
        set ends [find_timing_paths -${transition}_to $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
          continue
        }
        set end [lindex $ends 0]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set slew [expr {[get_property $port slew_${delay}_$transition] * 1.0}]
        dict set found [list $name $transition $delay] [list $arrival $slew]
      }
    }
  }
  return $found
}

set output_tables {}
foreach clock_slew $clock_slews {
  foreach load $delay_loads {
    set_boundary_slews $clock_slew 0
    set_load $load [all_outputs]
    # A set_load is timed wrongly until the parasitics are read again
    read_parasitics_again
    dict for {key figures} [output_arrivals] {
      dict lappend output_tables $key $figures
    }
  }
}
# Back to the tool's zero slews for what follows (the top's clock tree
# figures, which do not depend on the outputs' loads)
set_boundary_slews 0 0
read_parasitics_again

# A table over the clock slews (rows) and a second index, from a flat list
proc table_rows {values columns} {
  set rows {}
  for {set first 0} {$first < [llength $values]} {incr first $columns} {
    lappend rows "\"[join [lmap value [lrange $values $first [expr {$first + $columns - 1}]] { format %.5f $value }] ", "]\""
  }
  return [join $rows ", "]
}

# The figures of one output as a timing group of the given attributes
proc output_group {indent attributes port delay} {
  set lines [list "${indent}timing() \{"]
  foreach attribute $attributes {
    lappend lines "${indent}  $attribute"
  }
  foreach transition {rise fall} {
    set figures [dict get $::output_tables [list $port $transition $delay]]
    foreach {table item} [list cell_$transition 0 ${transition}_transition 1] {
      lappend lines "${indent}  $table\(delay_template) \{" \
        "${indent}    index_1(\"$::clock_index\");" \
        "${indent}    index_2(\"$::load_index\");" \
        "${indent}    values([table_rows [lmap pair $figures { lindex $pair $item }] [llength $::delay_loads]]);" \
        "${indent}  \}"
    }
  }
  lappend lines "${indent}\}"
  return $lines
}

# Every output has both transitions at both delays and every point, and
# its earliest arrival is nowhere later than its latest
set output_ports {}
dict for {key figures} $output_tables {
  lassign $key port transition delay
  if {[llength $figures] != [llength $clock_slews] * [llength $delay_loads]} {
    error "$liberty: $key timed at [llength $figures] of [expr {[llength $clock_slews] * [llength $delay_loads]}] points"
  }
  dict set output_ports $port 1
}
dict for {port unused} $output_ports {
  foreach transition {rise fall} {
    foreach delay {min max} {
      if {![dict exists $output_tables [list $port $transition $delay]]} {
        error "$liberty: $port has no $delay path to a $transition at the port"
      }
    }
    foreach early [dict get $output_tables [list $port $transition min]] \
      late [dict get $output_tables [list $port $transition max]] {
      if {[lindex $early 0] > [lindex $late 0] + 0.01} {
        error "$liberty: $port $transition arrives at [lindex $early 0] ps early and [lindex $late 0] ps late"
      }
    }
  }
}

# Load limit of each output: the load at which the port's latest arrival
# (at the least clock slew) has grown by 40 ps over its arrival at the
# least load, the figure that the specification's tile budget gives the
# wire and buffer beyond a tile port, and no more than the tables' last
# load. The tables hold a lumped load. Behind a long wire at the top they
# read the tile's outputs up to 4.5 ps kind on setup (FF) and 2.8 ps on
# hold (SS) against flat timing (tile run 10 under top run 8, with nets of
# up to 37 fF), so the limit also keeps the top's wire beyond a tile
# output short enough for them.
set output_budget 40
set output_limits {}
dict for {port unused} $output_ports {
  set limit [lindex $delay_loads end]
  foreach transition {rise fall} {
    set late [lrange [dict get $output_tables [list $port $transition max]] 0 [llength $delay_loads]-1]
    set base [lindex $late 0 0]
    for {set point 1} {$point < [llength $delay_loads]} {incr point} {
      set low [expr {[lindex $late $point-1 0] - $base}]
      set high [expr {[lindex $late $point 0] - $base}]
      if {$high >= $output_budget} {
        set from [lindex $delay_loads $point-1]
        set to [lindex $delay_loads $point]
        set limit [expr {min($limit, $from + ($output_budget - $low) * ($to - $from) / ($high - $low))}]
        break
      }
    }
  }
  dict set output_limits $port $limit
}

# The tool's scalar checks and output arcs replaced by the tables, and the
# inputs' transition limits added
set stream [open $liberty]
set lines [split [read $stream] \n]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]]} {
  error "$liberty: time unit is not 1ps"
}
if {![regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} [join $lines \n]]} {
  error "$liberty: capacitance unit is not 1ff"
}
set clock_index [join [lmap slew $clock_slews { format %.5f $slew }] ", "]
set data_index [join [lmap slew $data_slews { format %.5f $slew }] ", "]
set load_index [join [lmap load $delay_loads { format %.5f $load }] ", "]
set template 0
set written {}
set kept {}
set arcs_written {}
set limits_written {}
set load_limits_written {}
set zeroed {}
set ranged {}
set pin ""
set direction ""
set related ""
set type ""
set output {}
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $lines $index]
  if {!$template && [regexp {^\s*cell\s*\(} $line]} {
    set template 1
    lappend output "  lu_table_template(check_template) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"$clock_index\");" \
      "    index_2(\"$data_index\");" \
      "  \}" "" \
      "  lu_table_template(delay_template) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"$clock_index\");" \
      "    index_2(\"$load_index\");" \
      "  \}" ""
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set direction ""
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  }
  if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*(\w+)\s*;} $line -> indent direction]} {
    lappend output $line
    if {$direction eq "input" && [dict exists $input_limits $pin]} {
      lappend output "${indent}max_transition : [format %.5f [dict get $input_limits $pin]];"
      dict set limits_written $pin 1
    }
    if {$direction eq "output" && [dict exists $output_limits $pin]} {
      lappend output "${indent}max_capacitance : [format %.5f [dict get $output_limits $pin]];"
      dict set load_limits_written $pin 1
    }
    continue
  }
  # An output without a timed path (tied or unconnected at the top) keeps
  # the tool's capacitance, and has no arc to rewrite
  if {$pin ne "" && $direction eq "output" && [dict exists $output_ports $pin]
      && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
    lappend output "${indent}capacitance : 0.0000;"
    dict set zeroed $pin 1
    continue
  }
  if {$pin ne "" && $direction eq "input" && [dict exists $input_caps $pin]
      && [regexp {^(\s*)capacitance\s*:\s*([-+0-9.eE]+)\s*;} $line -> indent value]} {
    lassign [dict get $input_caps $pin] low high
    if {abs($value - $high) > 0.01} {
      error "$liberty: input $pin has $value fF, against $low to $high fF measured"
    }
    set range [format "(%.5f, %.5f)" $low $high]
    lappend output $line "${indent}rise_capacitance_range $range;" "${indent}fall_capacitance_range $range;"
    dict set ranged $pin 1
    continue
  }
  # An output's timing group, read whole and written again as two
  if {$pin ne "" && $direction eq "output" && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
    set depth 0
    set attributes {}
    set tables_seen {}
    for {set last $index} {$last < $count} {incr last} {
      set inner_line [lindex $lines $last]
      if {$depth == 1 && [regexp {^\s*(\w+\s*:\s*.*;)\s*$} $inner_line -> attribute]} {
        lappend attributes [string trim $attribute]
      }
      if {$depth == 1 && [regexp {^\s*(\w+)\(} $inner_line -> table]} {
        lappend tables_seen $table
      }
      incr depth [expr {[regexp -all {\{} $inner_line] - [regexp -all {\}} $inner_line]}]
      if {$depth == 0} {
        break
      }
    }
    if {$depth != 0} {
      error "$liberty: the timing group of $pin at line [expr {$index + 1}] does not end"
    }
    set related ""
    set type ""
    foreach attribute $attributes {
      regexp {^related_pin\s*:\s*"([^"]+)"} $attribute -> related
      regexp {^timing_type\s*:\s*(\w+)\s*;} $attribute -> type
    }
    if {$type ne "rising_edge" || $related ni [clock_port_names]} {
      error "$liberty: output $pin has a $type arc from $related, which is not rewritten"
    }
    if {[lsort $tables_seen] ne [lsort {cell_rise cell_fall rise_transition fall_transition}]} {
      error "$liberty: output $pin has the tables {$tables_seen}"
    }
    if {![dict exists $output_ports $pin] || [dict exists $arcs_written $pin]} {
      error "$liberty: output $pin has [expr {[dict exists $arcs_written $pin] ? "a second arc" : "no timed paths"}]"
    }
    lappend output {*}[output_group $indent $attributes $pin max] \
      {*}[output_group $indent [concat $attributes [list {sdf_cond : "early_arrival";}]] $pin min]
    dict set arcs_written $pin 1
    set index $last
    continue
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  if {![regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent transition]} {
    lappend output $line
    continue
  }
  if {![regexp {^(setup|hold)_(rising|falling)$} $type]} {
    error "$liberty: pin $pin has a $type constraint, which is not rewritten"
  }
  set key [list $pin $related $type $transition]
  if {![regexp {^\s*values\("([^"]+)"\);} [lindex $lines $index+1] -> value]
      || ![regexp {^\s*\}} [lindex $lines $index+2]]} {
    error "$liberty: cannot read the $type $transition constraint of $pin"
  }
  if {![dict exists $plain $key] && [dict exists $::path_delay_ports $pin] && [string match setup_* $type]} {
    lappend output $line [lindex $lines $index+1] [lindex $lines $index+2]
    lappend kept $key
    incr index 2
    continue
  }
  if {![dict exists $plain $key] || abs([dict get $plain $key] - $value) > 0.01} {
    error "$liberty: $key is $value ps, against [expr {[dict exists $plain $key] ? [format %.5f [dict get $plain $key]] : "none"}] ps timed again"
  }
  if {![dict exists $tables $key] || [llength [dict get $tables $key]] != [llength $clock_slews] * [llength $data_slews]} {
    error "$liberty: $key has no full table of derated margins"
  }
  lappend output "${indent}${transition}_constraint(check_template) \{" \
    "${indent}  index_1(\"$clock_index\");" \
    "${indent}  index_2(\"$data_index\");" \
    "${indent}  values([table_rows [dict get $tables $key] [llength $data_slews]]);" \
    "${indent}\}"
  dict set written $key 1
  incr index 2
}
if {[dict size $written] != [dict size $plain] || [dict size $plain] != [dict size $tables]} {
  error "$liberty: [dict size $written] constraints written, [dict size $plain] timed without derates\
and [dict size $tables] with them"
}
if {[dict size $arcs_written] != [dict size $output_ports] || [dict size $zeroed] != [dict size $output_ports]} {
  error "$liberty: [dict size $output_ports] outputs timed, [dict size $arcs_written] with arcs written\
and [dict size $zeroed] with their capacitance set to 0"
}
if {[dict size $ranged] != [dict size $input_caps]} {
  error "$liberty: [dict size $input_caps] input capacitances measured, [dict size $ranged] written"
}
if {[dict size $load_limits_written] != [dict size $output_limits]} {
  error "$liberty: [dict size $output_limits] output load limits, [dict size $load_limits_written] written"
}
if {[dict size $limits_written] != [dict size $input_limits]} {
  error "$liberty: [dict size $input_limits] input transition limits, [dict size $limits_written] written"
}
set stream [open $liberty.tmp w]
puts -nonewline $stream [join $output \n]
close $stream
file rename -force $liberty.tmp $liberty
puts "check arcs: [dict size $written] constraints with derates over [llength $clock_slews] clock and\
[llength $data_slews] data slews; [llength $kept] of set_max_delay paths kept as written\
([join [lsort -unique [lmap key $kept { lindex $key 0 }]] {, }])"
set limits [dict values $input_limits]
set loads [dict values $output_limits]
puts [format "output arcs: %d outputs with their latest and earliest arrivals over %d clock slews and\
 %d loads; load limits %.1f to %.1f fF" [dict size $arcs_written] [llength $clock_slews] [llength $delay_loads] \
  [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
puts [format "input limits: %d inputs, %.1f to %.1f ps; capacitance ranges on %d inputs" [llength $limits] \
  [tcl::mathfunc::min {*}$limits] [tcl::mathfunc::max {*}$limits] [dict size $ranged]]
