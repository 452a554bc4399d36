# Clock slew and timing on the routed wires, after detailed routing
# (POST_DETAIL_ROUTE_TCL)
#
# The tree was repaired for slew on placement and global-route estimates,
# which left a clock pin of tile run 3 at 42.0 ps at SS against the SDC's
# 40 ps once extracted. The ECO rounds of flow/eco_lib.tcl repair the clock
# on parasitics extracted from the routed wires, and then timing.
set ::clock_tree_built 1
source $::env(MLSE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# The step's log is 5_2_route.tmp.log until the step ends
if {![info exists ::eco_log]} {
  set ::eco_log $::env(LOG_DIR)/5_2_route.tmp.log
}
# The routed tile as detailed routing left it, so that the ECO rounds can
# be run again from it (flow/eco_rerun.tcl) without routing the tile anew
if {![info exists ::eco_rerun]} {
  write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
}
source $::env(MLSE_ROOT)/flow/eco_lib.tcl
eco_rounds
