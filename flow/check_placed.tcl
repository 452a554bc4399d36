# Gate after placement: constraints, macros and supplies
#
# Run through ORFS (make run) with MLSE_STAGE set to a placed result's stem
# and MLSE_MODE to func or shift. Fails on an unconstrained endpoint, on a
# constraint that names nothing, on an illegal macro or on a supply pin that
# reaches no supply net.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MLSE_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints of one mode, as sign-off reads them
set mode $::env(MLSE_MODE)
set sdc [string map [list .func.sdc .$mode.sdc] $::env(MLSE_SIGNOFF_SDC)]
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$read_failed} {
  lappend failures "$mode: $sdc stops: $message"
}
foreach line [split $log \n] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    lappend failures "$mode: $line"
  }
}

# Endpoints, in functional mode only. With scan_en high every clock gate
# has SE at 1, and OpenSTA then passes no edge to the registers behind it.
if {$mode eq "func"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks -no_input_delay -no_output_delay
  set log [utl::teeStringEnd]

  # An asynchronous input's first synchronizer stage has only its max
  # delay, which check_setup does not count, so those endpoints are looked
  # up before they fail.
  set report {}
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
      set section endpoints
      continue
    }
    if {$section eq "endpoints" && [regexp {^  (\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      set paths [expr {[llength $pins] ? [find_timing_paths -to $pins -path_delay max] : {}}]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
        continue
      }
      lappend report "  unconstrained endpoint $name"
      continue
    }
    set section ""
    if {[string trim $line] ne ""} {
      lappend report $line
    }
  }
  if {[llength $report]} {
    lappend failures "func: check_setup reports:\n[join $report \n]"
  }
}

# Macros: placed and fixed, inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Cells against rows, sites and each other
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Every supply pin on a supply net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      if {[incr loose] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 10} {
  lappend failures "... [expr {$loose - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures on $::env(MLSE_STAGE), $mode mode"
  exit 1
}
puts "check_placed: $::env(DESIGN_NAME) $::env(MLSE_STAGE), $mode mode, passes"
