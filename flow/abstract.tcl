# Views of a level: LEF, and Liberty at one corner per session
#
# Run through ORFS (make run) with CORNERS set to the one corner to write.
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the top. scan_en stays free, as in
# the flow, so that the views keep the scan arcs for the top's shift mode.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MLSE_STAGE).odb

# From the clock tree on, the tile is timed with its tree, and once routed
# with its extracted parasitics
set spef $::env(RESULTS_DIR)/$::env(MLSE_STAGE).spef
if {[regexp {^[456]_} $::env(MLSE_STAGE)]} {
  set ::clock_tree_built 1
}
# No port drivers in a view: write_timing_model would add the clock
# port's driver to every arc
rename set_driving_cell mlse_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename mlse_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model includes the source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views $::env(MLSE_VIEWS)
file mkdir $views
set name $::env(DESIGN_NAME)
set liberty $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $liberty

# Setup and hold arcs with the level's derates (flow/view_checks.tcl),
# once the level has its tree. A placed level's views only place the top
# in CI, and timing their arcs again would take four minutes a corner.
if {[regexp {^[456]_} $::env(MLSE_STAGE)]} {
  source [file join [file dirname [info script]] view_checks.tcl]
}

# Clock tree figures of the top, over its port registers
if {[env_var_equals MLSE_PORT_CLOCK_TREE 1]} {
  source [file join [file dirname [info script]] handoff port_clock_tree.tcl]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
