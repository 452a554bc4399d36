# axi_clk tree against clk
#
# The two clocks leave one source with their rising edges aligned, and the
# paths between them are timed as synchronous. The tree builder balances
# each clock on its own, and the clk registers wait for the tiles' insertion
# delay, so the small axi_clk tree arrives hundreds of ps early. Buffers go
# in at the axi_clk port until the mean register arrivals at the slow
# corner are within 10 ps.
set ::clock_tree_built 1
source $::env(MLSE_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 4.0}]]

set inserted 0
while {1} {
  set core [mean_clock_arrival clk slow]
  set axi [mean_clock_arrival axi_clk slow]
  if {$core - $axi < 10.0} {
    break
  }
  if {$inserted == 64} {
    utl::error FLW 950 "balance_clocks: axi_clk still [format %.1f [expr {$core - $axi}]] ps early after $inserted buffers"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
    -buffer_name axi_clk_delay_$inserted
  estimate_parasitics -placement
  incr inserted
}
utl::info FLW 951 [format "balance_clocks: %d buffers, mean arrival clk %.1f ps, axi_clk %.1f ps" \
  $inserted $core $axi]
