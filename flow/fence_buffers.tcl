# Flow cells inside the fences
#
# Flow cells that are named into a fenced unit, and buffers and scan tie
# cells on nets of that unit alone, join the fence's group, clock buffers
# behind the SRF's row gates too. Otherwise the placer keeps them out of the
# fence, away from the pins they serve, and they line its sides.
# Chains of buffers take one pass per buffer, so the search repeats until
# nothing joins. A member left outside its fence is moved to the nearest
# point inside it first, because the detailed placer otherwise shifts
# hundreds of the fence's cells to make room (legalized HPWL +68% on the
# placed tile, against +6% with the move).

set block [ord::get_db_block]

# Cells named into a fenced unit join its group; of the others, only
# buffers, inverters and tie cells are looked at
set groups {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  dict set groups [$group getName] $group
}
set candidates {}
set named {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL"} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $groups $unit]} {
    [dict get $groups $unit] addInst $inst
    dict incr named $unit
  } elseif {[regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}

foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set unit [$group getName]
  set adopted [expr {[dict exists $named $unit] ? [dict get $named $unit] : 0}]
  set joined 1
  while {$joined > 0} {
    set joined 0
    foreach inst $candidates {
      if {[$inst getGroup] != "NULL"} {
        continue
      }
      set inside 1
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach other [$net getITerms] {
          if {[$other getInst] == $inst} {
            continue
          }
          incr neighbours
          if {[[$other getInst] getGroup] != $group} {
            set inside 0
          }
        }
      }
      if {$inside && $neighbours > 0} {
        $group addInst $inst
        incr joined
      }
    }
    incr adopted $joined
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
