# Setup and hold arcs with the level's derates
#
# write_timing_model takes the SDC's derates out while it times the level,
# and the parent derates only a view's delay arcs, never its checks, so the
# tile's hold arcs came out 6 to 13 ps kind at FF. Each check arc is timed
# again here with the derates in, as the tool's own sum (data delay from the
# port, against the capture clock's latency, plus the register's check, at
# the worst endpoint), and written as a table over the slews at the clock
# pin and at the input, which the tool leaves at zero. Clock slews go up to
# the 40 ps clock-path limit and data slews to twice the library's 320 ps,
# close enough together that interpolation stays within 0.2 ps.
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

# Margins at every pair of boundary slews
set ::path_delay_ports {}
set tables {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_boundary_slews $clock_slew $data_slew
    dict for {key margin} [check_margins] {
      dict lappend tables $key $margin
    }
  }
}

# The same sums without derates, at the tool's zero slews, must give the
# tool's own figures, or the tables are not of the tool's arcs
unset_timing_derate
set_boundary_slews 0 0
set plain [check_margins]

# The tool's scalar checks replaced by the tables
set stream [open $liberty]
set lines [split [read $stream] \n]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]]} {
  error "$liberty: time unit is not 1ps"
}
set clock_index [join [lmap slew $clock_slews { format %.5f $slew }] ", "]
set data_index [join [lmap slew $data_slews { format %.5f $slew }] ", "]
set template 0
set written {}
set kept {}
set pin ""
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
      "  \}" ""
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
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
  set rows {}
  set values [dict get $tables $key]
  for {set row 0} {$row < [llength $clock_slews]} {incr row} {
    set first [expr {$row * [llength $data_slews]}]
    set last [expr {$first + [llength $data_slews] - 1}]
    lappend rows "\"[join [lmap margin [lrange $values $first $last] { format %.5f $margin }] ", "]\""
  }
  lappend output "${indent}${transition}_constraint(check_template) \{" \
    "${indent}  index_1(\"$clock_index\");" \
    "${indent}  index_2(\"$data_index\");" \
    "${indent}  values([join $rows ", "]);" \
    "${indent}\}"
  dict set written $key 1
  incr index 2
}
if {[dict size $written] != [dict size $plain] || [dict size $plain] != [dict size $tables]} {
  error "$liberty: [dict size $written] constraints written, [dict size $plain] timed without derates\
and [dict size $tables] with them"
}
set stream [open $liberty.tmp w]
puts -nonewline $stream [join $output \n]
close $stream
file rename -force $liberty.tmp $liberty
puts "check arcs: [dict size $written] constraints with derates over [llength $clock_slews] clock and\
[llength $data_slews] data slews; [llength $kept] of set_max_delay paths kept as written\
([join [lsort -unique [lmap key $kept { lindex $key 0 }]] {, }])"
