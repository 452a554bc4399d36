# Flow cells inside the fences
#
# Flow cells that are named into a fenced unit, and buffers and scan tie
# cells on nets of that unit alone, join the fence's group, clock buffers
# behind the SRF's row gates too. Otherwise the placer keeps them out of the
# fence, away from the pins they serve, and they line its sides. A member
# left outside its fence is moved to the nearest point inside it first,
# because the detailed placer otherwise shifts hundreds of the fence's cells
# to make room (legalized HPWL +68% on the placed tile, against +6% with the
# move).

set block [ord::get_db_block]

# Cells named into a fenced unit join its group; of the others, only
# buffers, inverters and tie cells are looked at
set groups {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  dict set groups [$group getName] $group
}
set candidates {}
set candidate_ids {}
set named {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL"} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $groups $unit]} {
    [dict get $groups $unit] addInst $inst
    dict incr named $unit
  } elseif {[regexp {^(BUF|INV|TIE|CKINV|HB)} [[$inst getMaster] getName]]} {
    lappend candidates $inst
    dict set candidate_ids [$inst getId] 1
  }
}

# Candidates that share a net form one cluster (a buffer chain, or a clock
# tree below a row gate). A cluster joins a fence when everything else on
# its nets is in that fence's group and none of its nets reaches a port.
set cluster_of {}
set clusters {}
foreach inst $candidates {
  set id [$inst getId]
  if {[dict exists $cluster_of $id]} {
    continue
  }
  set members [list $inst]
  set outside {}
  set reaches_port 0
  dict set cluster_of $id [llength $clusters]
  for {set index 0} {$index < [llength $members]} {incr index} {
    foreach iterm [[lindex $members $index] getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set reaches_port 1
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_id [$neighbour getId]
        if {[dict exists $cluster_of $neighbour_id]} {
          continue
        }
        if {[dict exists $candidate_ids $neighbour_id]} {
          dict set cluster_of $neighbour_id [llength $clusters]
          lappend members $neighbour
        } else {
          dict set outside $neighbour_id [$neighbour getGroup]
        }
      }
    }
  }
  lappend clusters [list $members [lsort -unique [dict values $outside]] $reaches_port]
}

set joined {}
foreach cluster $clusters {
  lassign $cluster members outside_groups reaches_port
  if {$reaches_port || [llength $outside_groups] != 1 || [lindex $outside_groups 0] == "NULL"} {
    continue
  }
  set group [lindex $outside_groups 0]
  foreach inst $members {
    $group addInst $inst
  }
  dict incr joined [$group getName] [llength $members]
}

foreach region [$block getRegions] {
  set unit [[lindex [$region getGroups] 0] getName]
  set adopted 0
  foreach counts [list $named $joined] {
    if {[dict exists $counts $unit]} {
      incr adopted [dict get $counts $unit]
    }
  }
  utl::info FLW 920 "$adopted flow cells joined the fence [$region getName]"
}

# Members outside their fence to its nearest point
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set moved 0
  foreach inst [$group getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  utl::info FLW 921 "$moved cells moved into the fence [$region getName]"
}
