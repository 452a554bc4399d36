# Tile floorplan: scan flops, and fences for the SRF and the traceback
source $::env(MLSE_ROOT)/flow/scan_swap.tcl
source $::env(MLSE_FLOORPLAN)

proc fence {name box unit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 910 "no $unit cells for the fence $name"
  }
  utl::info FLW 911 "fence $name [join $box] um holds $members cells"
}

# The SRF stays in an exclusive fence east of the ACS, so that its read
# multiplexers keep their tracks to themselves. The traceback gets the
# column east of it, so that the ACS alone lines the SRF's west side.
fence srf_fence $floorplan(srf_fence) u_srf
fence traceback_fence $floorplan(traceback_fence) u_traceback
source $::env(MLSE_ROOT)/flow/fence_buffers.tcl
