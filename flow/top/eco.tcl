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

# Clock pins over the SDC's transition limit on the extracted layout. The
# repair before routing aims 15% below it, so none is expected here, and
# one that is left fails sign-off.
source $::env(MLSE_ROOT)/flow/clock_slew.tcl
set offenders [clock_slew_offenders 40]
dict for {net slew} $offenders {
  utl::warn FLW 962 "eco: clock net [get_full_name $net] at [format %.1f $slew] ps"
}
utl::info FLW 960 "eco: [dict size $offenders] clock nets over 40 ps"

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

# Detailed routing of the ECO can stop on DRT-1231 at a pin whose access the
# untouched wiring around it blocks. The wires of every net on that pin's
# cell are taken up too, and routing runs again.
set block [ord::get_db_block]
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set log [open $::env(LOG_DIR)/eco.log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || ![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::warn FLW 963 "eco: detailed routing stopped on DRT-1231, wires of [expr {[llength $pins] / 2}] pins' cells taken up, attempt [expr {$attempt + 2}]"
}
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
