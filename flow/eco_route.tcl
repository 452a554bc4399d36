# Detailed routing of chosen nets on a routed database, every other wire kept

# The router rewrites the wire of every regular net that it reads, so a net
# that must keep its wire is held for the run: its wire is detached from it,
# and near the nets to be routed, obstructions repeat the wire's shapes.
# Its guides are set aside, so that the router does not route it. A held
# net further off is made special, with no shapes, so that the router does
# not look for access to its pins (with guides, the router stops on a
# special net: DRT-0218). The preferred access points of the held
# nets' pins are cleared, because writing them back crashed the router in
# updateDbAccessPoints.
set ::eco_opcode_rect 14

# One decoder, encoder and path iterator for every wire: deleting them
# after each use corrupted the heap
set ::eco_decoder [odb::dbWireDecoder]
set ::eco_encoder [odb::dbWireEncoder]
set ::eco_paths [odb::dbWirePathItr]
set ::eco_path [odb::dbWirePath]
set ::eco_path_shape [odb::dbWirePathShape]

# Patches (RECT) in the wire, which dbWirePathItr does not return. The
# decoder gives each patch's point and layer, the raw opcodes its offsets.
proc eco_wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == $::eco_opcode_rect} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                           [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  if {![llength $offsets]} {
    return {}
  }
  set patches {}
  set decoder $::eco_decoder
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets [llength $patches]] dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "eco: wire of [[$wire getNet] getName] decodes [llength $patches] patches of [llength $offsets]"
  }
  return $patches
}

# Obstructions with the shapes of a net's wire, a via's as the boxes of its
# layers. The router keeps its new wires to every rule against them,
# corner spacing too. Special wires in the same place (tile run 9, trial
# 9f) did not hold it: every check found new corner spacing on M2 and M3
# between a new via's enclosure and a held net's, which the router had
# passed (a trial of 60 nets on tile run 9's routed tile: 3 with special
# wires, 6 with special wires whose vias were boxes, 0 with obstructions).
# A net with a non-default rule (the clock trunks' double spacing) has
# its wires widened by the extra spacing, to keep new wires that far off.
proc eco_stand_in {net wire} {
  set block $::eco_block
  set rule [$net getNonDefaultRule]
  set extra {}
  set paths $::eco_paths
  set path $::eco_path
  set step $::eco_path_shape
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set point [$step cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend ::eco_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set layer [$shape getTechLayer]
        set grow 0
        if {$rule ne "NULL"} {
          if {![dict exists $extra $layer]} {
            set layer_rule [$rule getLayerRule $layer]
            dict set extra $layer [expr {$layer_rule eq "NULL" ? 0 : max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
          }
          set grow [dict get $extra $layer]
        }
        lappend ::eco_obstructions [odb::dbObstruction_create $block $layer \
          [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
      }
      incr count
    }
  }
  foreach patch [eco_wire_patches $wire] {
    lappend ::eco_obstructions [odb::dbObstruction_create $block {*}$patch]
    incr count
  }
  return $count
}

# Bounding box of a net's guides, which cover its wire, else of its pins
proc eco_net_box {net} {
  set guides [$net getGuides]
  if {![llength $guides]} {
    set box [$net getTermBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set box [[lindex $guides 0] getBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach guide $guides {
    set box [$guide getBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [list $left $bottom $right $top]
}

# Hold every routed net outside the set, and give it back afterwards. Only
# nets within MLSE_ECO_HOLD_REACH (um) of the set's guides get obstructions
# to stand in for them. The router works in a few gcells around the guides,
# and the check after it reads every wire, so anything it missed there is
# still caught.
proc eco_hold {reroute} {
  set dbu [[$::eco_block getTech] getDbUnitsPerMicron]
  set reach [expr {round(([info exists ::env(MLSE_ECO_HOLD_REACH)] ? $::env(MLSE_ECO_HOLD_REACH) : 10.0) * $dbu)}]
  set bin [expr {2 * $reach}]
  set near {}
  foreach name [dict keys $reroute] {
    set net [$::eco_block findNet $name]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
          dict set near $x,$y 1
        }
      }
    }
  }

  set held {}
  set ::eco_obstructions {}
  set shapes 0
  set standing 0
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    lassign [eco_net_box $net] left bottom right top
    $net clearGuides
    set close 0
    for {set x [expr {$left / $bin}]} {!$close && $x <= $right / $bin} {incr x} {
      for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
        if {[dict exists $near $x,$y]} {
          set close 1
          break
        }
      }
    }
    if {$close} {
      incr shapes [eco_stand_in $net $wire]
      incr standing
    }
    $wire detach
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    # A held net near the set stays a regular net with no wire and no
    # guides, which the router leaves alone; one further off is made
    # special, so that the router does not look for access to its pins
    if {!$close} {
      $net setSpecial
    }
    lappend held [list $net $wire $guides $close]
  }
  utl::info FLW 990 "eco: [llength $held] nets held in place, $standing of them near the rerouted ones as $shapes obstructions"
  return $held
}

proc eco_release {held} {
  foreach obstruction $::eco_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::eco_obstructions {}
  foreach entry $held {
    lassign $entry net wire guides close
    if {!$close} {
      $net clearSpecial
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $created setIsConnectedToTerm $to_term
      $created setIsJumper $jumper
    }
  }
}

# Markers of a detailed routing report as {type nets layer {x1 y1 x2 y2}
# cells}, in microns. A report that does not parse is an error, never a pass.
proc eco_read_markers {report} {
  if {![file exists $report]} {
    error "eco: no violation report at $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  set type ""
  set nets {}
  set cells {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> next]} {
      if {$type ne ""} {
        error "eco: violation $type in $report has no bounding box"
      }
      set type $next
      set nets {}
      set cells {}
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets [string map {\\ ""} $name]
      }
      foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] {
        lappend cells [string map {\\ ""} $name]
      }
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        error "eco: bounding box without a violation in $report"
      }
      lappend markers [list $type $nets $layer [list $x1 $y1 $x2 $y2] $cells]
      set type ""
    } elseif {![regexp {^(comment|cost|\S+ : )} $line]} {
      error "eco: line not understood in $report: $line"
    }
  }
  if {$type ne ""} {
    error "eco: violation $type in $report has no bounding box"
  }
  return $markers
}

# Nets whose wires come within reach (um) of any of the boxes. A net's
# outline is only the first sieve: a long net's outline covers much that
# its wires never reach, and taking up every net whose outline met a
# marker's square grew the set to 442 nets after three violations on the
# tile, and to 2,074 two passes later. The reach grows by
# MLSE_ECO_ROUTE_REACH (0.5 um) each time: at 2 um, one marker by the
# top's input stage took up 205 nets, whose wires on six layers cross a
# square of 4 um.
proc eco_nets_near {boxes reach} {
  set dbu [[$::eco_block getTech] getDbUnitsPerMicron]
  set areas {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend areas [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
                        [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  set nets {}
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [eco_net_box $net] left bottom right top
    set near {}
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
        lappend near $area
      }
    }
    if {[llength $near] && [eco_wire_meets [$net getWire] $near]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Whether any shape of the wire overlaps any of the areas (database units)
proc eco_wire_meets {wire areas} {
  $::eco_paths begin $wire
  while {[$::eco_paths getNextPath $::eco_path]} {
    while {[$::eco_paths getNextShape $::eco_path_shape]} {
      set shape [$::eco_path_shape cget -shape]
      foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Cells of pins that had no access point, as their nets and outlines (um)
proc eco_pin_cells {pins} {
  set dbu [[$::eco_block getTech] getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  foreach pin $pins {
    set inst [$::eco_block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return [list $nets $boxes]
}

# Check of the layout with every wire in place, in sessions of their own
# like the routing, over small squares around the new wires. The checker
# takes about 0.05 s per square micron and one check of the whole tile took
# over 20 GB, so the squares are shared out among NUM_CORES sessions of one
# thread each. Markers that name neither a rerouted net nor a changed cell
# were there before and are only counted.
proc eco_check {db squares report reroute} {
  set start [clock milliseconds]
  set sessions [expr {max(1, min([llength $squares], [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4))}]
  set parts {}
  set running {}
  for {set session 0} {$session < $sessions} {incr session} {
    set script "read_db $db\n"
    for {set index $session} {$index < [llength $squares]} {incr index $sessions} {
      set part $report.$index
      lappend parts $part
      file delete $part
      append script "drt::check_drc_cmd $part [lindex $squares $index] eco_check\n"
    }
    append script "puts {eco check: done}\n"
    set log $report.$session.log
    set pid [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 << $script > $log 2>@1 &]
    lappend running $pid $log
  }
  foreach {pid log} $running {
    while {![catch {open /proc/$pid/stat} stat]} {
      set state [lindex [read $stat] 2]
      close $stat
      if {$state eq "Z"} {
        break
      }
      after 1000
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![string match "*eco check: done*" $text]} {
      error "eco: the layout check did not finish, see $log"
    }
  }

  set seen {}
  set new {}
  set old 0
  foreach part $parts {
    foreach marker [eco_read_markers $part] {
      if {[dict exists $seen $marker]} {
        continue
      }
      dict set seen $marker 1
      set ours [expr {![llength [lindex $marker 1]] && ![llength [lindex $marker 4]]}]
      foreach name [lindex $marker 1] {
        if {[dict exists $reroute $name]} {
          set ours 1
        }
      }
      foreach name [lindex $marker 4] {
        if {[dict exists $::eco_changed_cells $name]} {
          set ours 1
        }
      }
      if {$ours} {
        lappend new $marker
      } else {
        incr old
      }
    }
    file delete $part
  }
  utl::info FLW 992 "eco: [llength $squares] squares around the new wires checked with every wire in place in [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]] s, [llength $new] new violations, $old left from before"
  return $new
}

# Squares of MLSE_ECO_CHECK_SQUARE (um) that the wires of the nets touch,
# each widened by half a micron on every side, in database units
proc eco_squares {names} {
  set dbu [[$::eco_block getTech] getDbUnitsPerMicron]
  set side [expr {round(([info exists ::env(MLSE_ECO_CHECK_SQUARE)] ? $::env(MLSE_ECO_CHECK_SQUARE) : 4.0) * $dbu)}]
  set margin [expr {$dbu / 2}]
  set touched {}
  foreach name $names {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $::eco_paths begin $wire
    while {[$::eco_paths getNextPath $::eco_path]} {
      while {[$::eco_paths getNextShape $::eco_path_shape]} {
        set shape [$::eco_path_shape cget -shape]
        for {set x [expr {([$shape xMin] - $margin) / $side}]} {$x <= ([$shape xMax] + $margin) / $side} {incr x} {
          for {set y [expr {([$shape yMin] - $margin) / $side}]} {$y <= ([$shape yMax] + $margin) / $side} {incr y} {
            dict set touched $x,$y 1
          }
        }
      }
    }
  }
  set squares {}
  foreach key [dict keys $touched] {
    lassign [split $key ,] x y
    lappend squares [list [expr {$x * $side - $margin}] [expr {$y * $side - $margin}] \
                          [expr {($x + 1) * $side + $margin}] [expr {($y + 1) * $side + $margin}]]
  }
  return $squares
}

# Wires as lists of encoder steps, to carry them from one session to another
proc eco_wire_steps {wire} {
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if {$opcode == $::eco_opcode_rect} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                         [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    } elseif {$opcode in {12 16 17} && [$wire getData $index] != 0} {
      error "eco: wire of [[$wire getNet] getName] has mask colours, which are not carried over"
    }
  }
  set steps {}
  set decoder $::eco_decoder
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set step [lindex $steps end]
        lset steps end [list {*}$step [[$rule getNonDefaultRule] getName]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list extended {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } default {
        error "eco: wire of [[$wire getNet] getName] has a step ($opcode) that is not carried over"
      }
  }
  return $steps
}

proc eco_encode {net steps} {
  set tech [$::eco_block getTech]
  set wire [odb::dbWire_create $net]
  set encoder $::eco_encoder
  $encoder begin $wire
  foreach step $steps {
    set arguments [lassign $step kind]
    switch $kind {
      path {
        lassign $arguments layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          set ndr [$::eco_block findNonDefaultRule $rule]
          if {$ndr eq "NULL"} {
            set ndr [$tech findNonDefaultRule $rule]
          }
          $encoder newPath $layer $type [$ndr getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}$arguments
      }
      extended {
        $encoder addPoint {*}$arguments
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $arguments 0]]
      }
      via {
        set via [$::eco_block findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          error "eco: no via [lindex $arguments 0] in the design for [$net getName]"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$arguments
      }
    }
  }
  $encoder end
}

# The routing itself, run in a session of its own from a written database:
# a detailed_route in a session where it or the checker has run before
# routes the design that it read then, and sees neither held nets nor new
# wires. Writes the routed database and the new wires.
proc eco_route_scratch {input output names wires squares report} {
  read_db $input
  set ::eco_block [ord::get_db_block]
  set reroute {}
  set file [open $names]
  foreach name [read $file] {
    dict set reroute $name 1
  }
  close $file
  # The router stops after iteration MLSE_ECO_ROUTE_ITERATIONS (from 0).
  # With 46 hold buffers on the tile it stood at 6 to 7 violations in its
  # stubborn-tile iterations (from the fifth), at 4 to 7 minutes and 20 GB
  # each, where taking up the nets named in them costs one more pass.
  set iterations [expr {[info exists ::env(MLSE_ECO_ROUTE_ITERATIONS)] ? $::env(MLSE_ECO_ROUTE_ITERATIONS) : 4}]
  set held [eco_hold $reroute]
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
  eco_release $held
  if {$failed} {
    puts "eco scratch: detailed routing failed: $message"
    return
  }
  set file [open $wires w]
  dict for {name flag} $reroute {
    set net [$::eco_block findNet $name]
    if {[$net getWire] ne "NULL"} {
      puts $file [list $name [eco_wire_steps [$net getWire]]]
    }
  }
  close $file
  set file [open $squares w]
  puts $file [eco_squares [dict keys $reroute]]
  close $file
  write_db $output
  puts "eco scratch: routed [dict size $reroute] nets"
}

# One pass: the set routed with the rest held, in a scratch session, and
# the result checked with every wire in place. Empty when clean, else why,
# the nets named and the boxes of the markers (um). Routed holds every net
# that the round has routed so far, this pass's too, and a marker that
# names one of them is the round's. The check covers the wires of every
# net routed since the last check (::eco_unchecked), so that a wire that a
# pass hands on unchecked (MLSE_ECO_CHECK = 0) is checked by a later one; a
# wire checked once is met again in the squares of any neighbour routed
# after it.
proc eco_route_pass {reroute routed label} {
  set count 0
  foreach name [dict keys $reroute] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      dict unset reroute $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }

  set input $::env(RESULTS_DIR)/eco_route_in.odb
  set output $::env(RESULTS_DIR)/eco_route_out.odb
  set names $::env(RESULTS_DIR)/eco_route_nets_$label.txt
  set wires $::env(RESULTS_DIR)/eco_route_wires_$label.txt
  set squares $::env(RESULTS_DIR)/eco_route_squares_$label.txt
  set report $::env(REPORTS_DIR)/eco_route_drc_$label.rpt
  set log $::env(LOG_DIR)/eco_route_$label.log
  file delete $output $wires $squares $report
  set start [clock milliseconds]
  set file [open $names w]
  puts $file [dict keys $reroute]
  close $file
  write_db $input
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set script "source $::env(MLSE_ROOT)/flow/eco_route.tcl\neco_route_scratch $input $output $names $wires $squares $report\n"
  catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads << $script > $log 2>@1}
  file delete $input
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set file [open $log]
  set text [read $file]
  close $file

  if {![regexp {eco scratch: routed} $text]} {
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      error "eco $label: detailed routing of $count nets failed in its own session, see $log"
    }
    utl::warn FLW 991 "eco $label: detailed routing of $count nets stopped on DRT-1231 at [llength $pins] pins after [format %.0f $seconds] s"
    return [list "stopped on DRT-1231" {*}[eco_pin_cells $pins]]
  }
  set markers [eco_read_markers $report]
  utl::info FLW 967 "eco $label: detailed routing of $count nets ended with [llength $markers] violations in [format %.0f $seconds] s"

  # The judge (MLSE_ECO_CHECK = 1): the checker with every wire back as it
  # is, after every pass, whatever the router reported. Its markers, not
  # the router's, decide the pass. The router reports end-of-line keep-out
  # against the obstructions that stand in for held wires where the
  # checker, with the held nets' own wires in place, finds none (a trial of
  # 60 nets on tile run 9's routed tile: 2 router markers, 0 from the
  # checker), and with every wire in place the checker also flags corner
  # spacing and end-of-line keep-out between nets that no ECO touched,
  # which it counts as there before.
  if {[info exists ::env(MLSE_ECO_CHECK)] && $::env(MLSE_ECO_CHECK)} {
    if {[llength $markers]} {
      utl::info FLW 995 "eco $label: the router's [llength $markers] violations go to the check with every wire in place"
    }
    set file [open $squares]
    set boxes [read $file]
    close $file
    # The earlier passes' wires are in this session as they were handed on
    set earlier {}
    foreach name [dict keys $::eco_unchecked] {
      if {![dict exists $reroute $name]} {
        lappend earlier $name
      }
    }
    set boxes [lsort -unique [concat $boxes [eco_squares $earlier]]]
    set markers [eco_check $output $boxes $::env(REPORTS_DIR)/eco_route_check_$label.rpt [dict merge $routed $reroute]]
    set ::eco_unchecked {}
  }
  file delete $output
  set nets {}
  set boxes {}
  foreach marker $markers {
    lassign $marker type names layer box cells
    lappend nets {*}$names
    lappend boxes $box
  }

  # The wires of every net that no marker names are kept, so that the next
  # pass routes only the nets at the markers. Routing the whole set again
  # moved the few violations elsewhere on the tile, pass after pass.
  set named {}
  foreach name $nets {
    dict set named $name 1
  }
  set file [open $wires]
  set imported 0
  while {[gets $file line] >= 0} {
    lassign $line name steps
    if {![dict exists $named $name]} {
      eco_encode [$::eco_block findNet $name] $steps
      incr imported
    }
  }
  close $file
  file delete $wires $squares
  utl::info FLW 994 "eco $label: wires of $imported nets taken over from the routing session"
  if {[llength $markers]} {
    return [list "ended with [llength $markers] violations" $nets $boxes]
  }
  return ""
}

# Route the named nets and nothing else, widening the set until the layout
# is clean: by the nets that the markers or failing pins name, then by the
# nets near the markers, reaching further each time. After
# MLSE_ECO_ROUTE_PASSES passes (12) every wire is routed anew. A pass over a
# few nets costs a minute or two, and routing every wire an hour on the
# tile.
proc eco_route_nets {names cells label} {
  set ::eco_changed_cells {}
  foreach name $cells {
    dict set ::eco_changed_cells $name 1
  }
  set reroute {}
  foreach name $names {
    dict set reroute $name 1
  }
  set reach [expr {[info exists ::env(MLSE_ECO_ROUTE_REACH)] ? $::env(MLSE_ECO_ROUTE_REACH) : 0.5}]
  set passes [expr {[info exists ::env(MLSE_ECO_ROUTE_PASSES)] ? $::env(MLSE_ECO_ROUTE_PASSES) : 12}]
  set widening 0
  set routed {}
  set ::eco_unchecked {}
  for {set attempt 0} {$attempt < $passes} {incr attempt} {
    set routed [dict merge $routed $reroute]
    set ::eco_unchecked [dict merge $::eco_unchecked $reroute]
    set result [eco_route_pass $reroute $routed ${label}_$attempt]
    if {$result eq ""} {
      utl::info FLW 961 "eco $label: [dict size $routed] nets rerouted, every other wire kept"
      return [dict size $routed]
    }
    if {$attempt == $passes - 1} {
      break
    }
    lassign $result why nets boxes
    # After violations the set is the nets they name, whose wires the pass
    # left out; nets that were not in it are taken up as well. Where that
    # adds nothing new, so do the nets near the markers, further each time.
    set kept [dict keys $reroute]
    set reroute {}
    set added 0
    foreach name [lsort -unique $nets] {
      set net [$::eco_block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute $name 1
        if {$name ni $kept} {
          incr added
        }
      }
    }
    if {[string match stopped* $why]} {
      foreach name $kept {
        dict set reroute $name 1
      }
    }
    if {!$added && [llength $boxes]} {
      incr widening
      foreach name [eco_nets_near $boxes [expr {$reach * $widening}]] {
        if {![dict exists $reroute $name]} {
          dict set reroute $name 1
          incr added
        }
      }
    }
    utl::warn FLW 963 "eco $label: detailed routing $why, [dict size $reroute] nets to route again ($added not routed before), attempt [expr {$attempt + 2}]"
  }
  utl::warn FLW 993 "eco $label: routing the changed nets and their neighbours left violations, so every wire is routed anew"
  eco_route_all $label
  return -1
}
