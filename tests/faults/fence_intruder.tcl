# deliberate test bug: one ACS cell moved into a free gap of srf_fence, so that
# the exclusive fence holds a cell of another unit

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set fence [lindex [[$block findRegion srf_fence] getBoundaries] 0]

# The narrowest ACS cell
set intruder ""
foreach inst [$block getInsts] {
  if {[string match u_acs/* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      ($intruder eq "" || [[$inst getMaster] getWidth] < [[$intruder getMaster] getWidth])} {
    set intruder $inst
  }
}
if {$intruder eq ""} {
  puts "no ACS cell"
  exit 1
}
set width [[$intruder getMaster] getWidth]

# Cells over the fence, by row
set taken {}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {[$cell xMax] > [$fence xMin] && [$cell xMin] < [$fence xMax] &&
      [$cell yMax] > [$fence yMin] && [$cell yMin] < [$fence yMax]} {
    dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}

# First gap of that width on a site of a row inside the fence
set spot {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    continue
  }
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (([$fence xMin] - $origin + $site - 1) / $site) * $site}]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left >= $x + $width} {
      break
    }
    set x [expr {max($x, $origin + (($right - $origin + $site - 1) / $site) * $site)}]
  }
  if {$x + $width <= [$fence xMax]} {
    set spot [list $x [$box yMin] [$row getOrient]]
    break
  }
}
if {![llength $spot]} {
  puts "no free gap in srf_fence"
  exit 1
}

lassign $spot x y orient
$intruder setOrient $orient
$intruder setLocation $x $y
puts "[$intruder getName] ([[$intruder getMaster] getName]) moved into srf_fence at $x $y"
write_db $::env(FAULT_DATABASE)
