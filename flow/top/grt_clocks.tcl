# axi_clk balanced again on global-route parasitics
set ::mlse_balance_parasitics -global_routing
source $::env(MLSE_ROOT)/flow/top/balance_clocks.tcl
