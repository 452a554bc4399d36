# Repair buffers inside the fences
#
# Buffers that repair_design names into a fenced unit, or puts on nets of
# that unit alone, join the fence's group before legalization. Otherwise
# the legalizer moves them out of the fence, away from the pins they serve.
# Chains of buffers take one pass per buffer, so the search repeats until
# nothing joins.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set unit [$group getName]
  set adopted 0
  set joined 1
  while {$joined > 0} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] getType] != "CORE"} {
        continue
      }
      if {[string match $unit/* [$inst getName]]} {
        $group addInst $inst
        incr joined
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
  utl::info FLW 920 "$adopted repair buffers joined the fence [$region getName]"
}
