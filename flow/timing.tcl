# Placement timing in functional mode, from the committed SDC
#
# Run through ORFS (make run) with MLSE_STAGE set to a result's stem, for
# example 3_3_place_gp. The flow's own SDC leaves scan_en free, so the
# sign-off one is read here, with scan_en held low.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MLSE_STAGE).odb
read_sdc $::env(MLSE_SIGNOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$::env(MLSE_STAGE).txt
set out [open $report w]

# Worst and total slack by corner
foreach {corner delay} {slow max fast min} {
  set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  puts $out "worst [expr {$delay eq "max" ? "setup" : "hold"}] slack at $corner: $slack ps"
}
puts $out "setup tns: [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $out "hold tns: [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"

# Endpoints within 150 ps of failing, by the units they start and end in
set close [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 150]
set units {}
foreach path $close {
  set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  set key "$from -> $to"
  set slack [get_property $path slack]
  if {[dict exists $units $key]} {
    lassign [dict get $units $key] worst count failing
  } else {
    lassign {1e30 0 0} worst count failing
  }
  dict set units $key [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
}
puts $out "\nendpoints within 150 ps of failing at slow: [llength $close]"
foreach {key value} [lsort -stride 2 -index {1 0} -real $units] {
  puts $out [format "  %-44s worst %7.1f ps, %5d endpoints, %5d failing" $key {*}$value]
}
close $out

# Worst paths in full
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -digits 1 >> $report

puts "timing report: $report"
