# Clock and timing ECO on the routed top
#
# Reads the finished level (MLSE_ECO_SOURCE holds 6_final.odb), runs the
# ECO rounds of flow/eco_lib.tcl on it, and writes 6_1_fill.odb of the ECO
# variant, from which the flow's final report and GDS steps take over.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MLSE_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(MLSE_ECO_PRE_TCL)]} {
  source $::env(MLSE_ECO_PRE_TCL)
}
set ::clock_tree_built 1
source $::env(MLSE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(MLSE_ROOT)/flow/eco_lib.tcl

remove_fillers
eco_rounds
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
