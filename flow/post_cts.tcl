# Timing repair after the clock tree
#
# The port budgets count from the mean arrival at the registers, which the
# SDC can only compute once the tree exists, so it is read again here and
# the stock repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(MLSE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock pins within the SDC's transition limit, with a margin for routing
source $::env(MLSE_ROOT)/flow/clock_slew.tcl
repair_clock_slew $::env(MLSE_CLOCK_SLEW_TARGET) -placement
estimate_parasitics -placement

# Delay buffers ahead of clock branches that launch short paths into later ones
if {[info exists ::env(MLSE_BALANCE_MARGIN)]} {
  source $::env(MLSE_ROOT)/flow/balance_tree.tcl
  balance_clock_tree $::env(MLSE_BALANCE_MARGIN)
}

# Scan chains again, in clock branch order
if {[info exists ::env(MLSE_SCAN_ORDER)]} {
  source $::env(MLSE_ROOT)/flow/scan_order.tcl
  estimate_parasitics -placement
}

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars with the weak gates. One delay cell took the place of about
# two BUFx2 at the top's ports.
unset_dont_use [get_lib_cells $::env(MLSE_HOLD_CELLS)]

# A level may allow more repair buffers than the stock 20% of its cells
repair_timing_helper {*}$::env(MLSE_REPAIR_ARGS)

source $::env(MLSE_ROOT)/flow/fence_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
