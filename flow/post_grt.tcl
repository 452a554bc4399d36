# Clock slew and timing at global route
#
# Global-route parasitics read the tree closer to the routed one than the
# placement estimate did, so the clock slew repair runs again here, before
# timing is repaired once more.
source $::env(MLSE_ROOT)/flow/clock_slew.tcl
global_route -start_incremental
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(MLSE_SDC)
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(MLSE_CLOCK_SLEW_TARGET_GRT)]} {
  set per_round [expr {[info exists ::env(MLSE_CLOCK_SLEW_EACH_ROUND)] ? $::env(MLSE_CLOCK_SLEW_EACH_ROUND) : 0}]
  repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET_GRT) -global_routing clock_slew_grt $per_round
}
estimate_parasitics -global_routing

if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design_helper
}
unset_dont_use [get_lib_cells $::env(MLSE_HOLD_CELLS)]
repair_timing_helper {*}$::env(MLSE_REPAIR_ARGS)

# The new hold buffers by the SRF fence can leave the incremental route
# with a little overflow, which detailed routing clears
source $::env(MLSE_ROOT)/flow/fence_buffers.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
