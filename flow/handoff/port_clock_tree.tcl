# Clock tree figures of the top's Liberty view, sourced by abstract.tcl

# write_timing_model picks its earliest and latest sink with a tile's own
# tree added to the tile's clk pin, but writes the pin's arrival without
# it, which puts clk's max_clock_tree_path below its min. We measure the
# figures again over the registers that launch or capture a port's paths,
# a macro's clock pin with the tree of its own view, and write them over
# the tool's. Like the tool's, they carry no derate.

# Index of the brace that closes the group opened at a brace
proc group_end {text open} {
  set depth 0
  foreach pair [regexp -all -inline -indices -start $open {[{}]} $text] {
    set index [lindex $pair 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
    }
    if {$depth == 0} {
      return $index
    }
  }
  error "unclosed group in a Liberty file"
}

# Start and end of a pin's group in a cell's group, or nothing
proc pin_group {text cell pin} {
  set pattern {cell\s*\(\s*"?CELL"?\s*\)\s*\{}
  set quoted [lmap name [list $cell $pin] { regsub -all {[][\\.*+?(){}^$|]} $name {\\&} }]
  if {![regexp -indices [string map [list CELL [lindex $quoted 0]] $pattern] $text cell_header]} {
    return {}
  }
  set cell_end [group_end $text [lindex $cell_header 1]]
  set pattern [string map [list CELL [lindex $quoted 1]] {pin\s*\(\s*"?CELL"?\s*\)\s*\{}]
  if {![regexp -indices -start [lindex $cell_header 1] $pattern $text pin_header]
      || [lindex $pin_header 0] > $cell_end} {
    return {}
  }
  return [list [lindex $pin_header 0] [group_end $text [lindex $pin_header 1]]]
}

# {side edge {start end}}: where each clock tree figure of a pin's group stands
proc tree_values {text range} {
  lassign $range from to
  set found {}
  foreach header [regexp -all -inline -indices -start $from {timing\s*\(\s*\)\s*\{} $text] {
    if {[lindex $header 0] > $to} {
      break
    }
    set end [group_end $text [lindex $header 1]]
    set group [string range $text [lindex $header 0] $end]
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $group -> side]} {
      continue
    }
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {cell_EDGE\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}]
      if {![regexp -indices $pattern $group -> value]} {
        error "the $side clock tree path has no scalar cell_$edge"
      }
      dict set found $side $edge [lmap index $value { expr {$index + [lindex $header 0]} }]
    }
  }
  return $found
}

# Arrivals without derates
unset_timing_derate
sta::worst_slack_cmd max

# Clock pins at the far end of every data port's paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sinks {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  switch [get_property $port direction] {
    input { set ends [get_fanout -from $port -endpoints_only -flat] }
    output { set ends [get_fanin -to $port -startpoints_only -flat] }
    default { continue }
  }
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
if {![dict size $sinks]} {
  error "no register at the ports of $name"
}

# Own tree of each macro at a port, from the Liberty that this session read
set macro_trees {}
dict for {sink pin} $sinks {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock] || [dict exists $macro_trees $master]} {
    continue
  }
  set file [get_property [get_property [get_lib_cells -of_objects $instance] library] filename]
  set stream [open "|gzip -cdf [list $file]"]
  set text [read $stream]
  close $stream
  set tree {}
  set range [pin_group $text $master [get_property $pin lib_pin_name]]
  if {[llength $range]} {
    dict for {side edges} [tree_values $text $range] {
      dict for {edge place} $edges {
        dict set tree $side $edge [string range $text {*}$place]
      }
    }
  }
  dict set macro_trees $master $tree
  puts "$master: [expr {[dict size $tree] ? "own clock tree $tree" : "no clock tree of its own"}] in $file"
}

# Earliest and latest arrival of each clock edge
set stream [open $liberty]
set text [read $stream]
close $stream
set changes {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[$clock is_virtual] || [llength $sources] != 1} {
    continue
  }
  set range [pin_group $text $name [get_full_name $sources]]
  if {![llength $range]} {
    error "$liberty has no pin [get_full_name $sources]"
  }
  set written [tree_values $text $range]
  foreach edge {rise fall} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set extremes {}
    dict for {sink pin} $sinks {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set tree [expr {[dict exists $macro_trees $master] ? [dict get $macro_trees $master] : {}}]
      foreach side {min max} {
        set arrivals {}
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock at]
              && $path_clock eq $clock_name && $at eq $mark} {
            lappend arrivals [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
          }
        }
        $paths finish
        if {![llength $arrivals]} {
          continue
        }
        set arrival [tcl::mathfunc::$side {*}$arrivals]
        if {[dict exists $tree $side $edge]} {
          set arrival [expr {$arrival + [dict get $tree $side $edge]}]
        }
        set best [expr {[dict exists $extremes $side] ? [lindex [dict get $extremes $side] 0] : $arrival}]
        if {![dict exists $extremes $side] || [tcl::mathfunc::$side $arrival $best] != $best} {
          dict set extremes $side [list $arrival $sink]
        }
      }
    }
    foreach side {min max} {
      if {![dict exists $extremes $side]} {
        error "$clock_name reaches no register at a port on its $edge edge"
      }
      if {![dict exists $written $side $edge]} {
        error "write_timing_model gave $clock_name no ${side}_clock_tree_path $edge"
      }
      lassign [dict get $extremes $side] arrival sink
      lassign [dict get $written $side $edge] from to
      set given [string range $text $from $to]
      puts [format "%s %s %s_clock_tree_path: %.3f ps at %s, write_timing_model gave %s ps" \
        $clock_name $edge $side $arrival $sink $given]
      if {abs($arrival - $given) >= 0.001} {
        lappend changes [list $from $to [format %.5f $arrival]]
      }
    }
  }
}

# Figures written over the tool's, from the end of the file back
foreach change [lsort -integer -decreasing -index 0 $changes] {
  lassign $change from to value
  set text [string replace $text $from $to $value]
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "$liberty: [llength $changes] clock tree figures rewritten, over [dict size $sinks] clock pins at the ports"
