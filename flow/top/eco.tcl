# Timing and clock slew ECO on the routed top
#
# Reads the finished top (MLSE_ECO_SOURCE holds 6_final.odb and its SPEF)
# and writes 6_1_fill.odb of the ECO variant, from which the flow's final
# report and GDS steps take over. Only new, resized and moved cells get
# their nets rerouted.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MLSE_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MLSE_ROOT)/flow/top/upper_layers.tcl

set ::clock_tree_built 1
source $::env(MLSE_SDC)
read_spef $::env(MLSE_ECO_SOURCE)/6_final.spef
report_worst_slack -max
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Long clock wires
#
# A clock net that reaches a register more than 40 um from its driver gets
# a repeater at the centre of its loads. One trunk net of the first top
# drove a register directly 55 um away, at 158 ps of clock slew (limit 60
# at TT). Trunk nets that reach only buffers are left as built.
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set register [string match SDF* [[[$iterm getInst] getMaster] getName]]
    if {$register && abs($x - $driver_x) + abs($y - $driver_y) > 40 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set centre [list [expr {$sum_x / [llength $loads] / double($dbu)}] [expr {$sum_y / [llength $loads] / double($dbu)}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -location $centre \
    -buffer_name eco_clock_repeater_$repeated
  incr repeated
}
utl::info FLW 960 "eco: $repeated clock repeaters"

# Timing
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells around the others
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
