# The tile's ECO rounds again, from the routed tile as detailed routing
# left it (5_2_route_pre_eco.odb, written by flow/post_route.tcl), to
# 5_2_route.odb, as the detailed routing step would have ended:
#
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/tile/config.mk WORK_HOME=... \
#     run RUN_SCRIPT=flow/eco_rerun.tcl RUN_LOG_NAME_STEM=eco_rerun
#
# For trials of the ECO only: 'make tile-route' always runs the whole step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::eco_log $::env(LOG_DIR)/eco_rerun.log
set ::eco_rerun 1
source $::env(MLSE_ROOT)/flow/post_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
