# Flow cells inside the fences
#
# Flow cells that are named into a fenced unit, and buffers and scan tie
# cells on nets of that unit alone, join the fence's group. Otherwise the
# placer keeps them out of the fence, away from the pins they serve.
# Chains of buffers take one pass per buffer, so the search repeats until
# nothing joins.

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
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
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
