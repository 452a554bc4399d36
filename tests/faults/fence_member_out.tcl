# deliberate test bug: one SRF cell swapped with an ACS cell of the same master,
# so that a member of srf_fence stands outside it and an ACS cell inside

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set region [$block findRegion srf_fence]
set fence [lindex [$region getBoundaries] 0]

# The ACS cells by master, then the first SRF cell that has a twin among them
set outside {}
foreach inst [$block getInsts] {
  if {[string match u_acs/* [$inst getName]]} {
    dict lappend outside [[$inst getMaster] getName] $inst
  }
}
set member ""
foreach inst [$block getInsts] {
  if {[string match u_srf/* [$inst getName]] && [dict exists $outside [[$inst getMaster] getName]]} {
    set member $inst
    set other [lindex [dict get $outside [[$inst getMaster] getName]] 0]
    break
  }
}
if {$member eq ""} {
  puts "no SRF cell with an ACS cell of the same master"
  exit 1
}

# Swap place and orientation, which keeps both legal in their rows
set member_orient [$member getOrient]
lassign [$member getLocation] member_x member_y
set other_orient [$other getOrient]
lassign [$other getLocation] other_x other_y
$member setOrient $other_orient
$member setLocation $other_x $other_y
$other setOrient $member_orient
$other setLocation $member_x $member_y

puts "[$member getName] ([[$member getMaster] getName]) moved to $other_x $other_y, [$other getName] to $member_x $member_y"
write_db $::env(FAULT_DATABASE)
