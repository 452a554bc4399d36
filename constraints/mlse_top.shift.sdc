# mlse_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Both clock inputs shift at 10 ns, with rising edges aligned
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# axi_clk may reach its port up to 20 ps before or after clk, so paths
# between the two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# Clock-path transition limit, from the slew at the tile's clk pin in its
# own sign-off (specification, section "Clock tree")
set_max_transition -clock_path 40 [all_clocks]

# On-chip variation, and 10% on the SRAMs, whose only view is typical
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Scan enable is high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port, 30% of the period, against the clock of its interface. The
# highest scan chain is the AXI domain's own, every other one runs on clk.
set port_budget [expr {0.3 * 10000}]
set axi_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs {smp_valid smp_data[*] scan_en}
set core_outputs {dec_valid dec_data[*]}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set axi_inputs [list s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] \
                  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready "scan_in\[$axi_chain\]"]
set axi_outputs [list s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] \
                   s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] "scan_out\[$axi_chain\]"]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max $port_budget [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max $port_budget [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

set axi [at_mean_arrival axi_clk]
set_input_delay {*}$axi -max $port_budget [get_ports $axi_inputs]
set_input_delay {*}$axi -min 0 [get_ports $axi_inputs]
set_output_delay {*}$axi -max $port_budget [get_ports $axi_outputs]
set_output_delay {*}$axi -min 0 [get_ports $axi_outputs]

# Asynchronous resets into their two-flop synchronizers. They get an
# arrival with no clock, because OpenSTA times a max delay only from a port
# that has one.
set_input_delay 0 [get_ports {rst_n axi_rst_n}]
# rst_n has no clock: bound its wire to the first synchronizer stage
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
# rst_n changes at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n has no clock: bound its wire to the first synchronizer stage
set_max_delay -ignore_clock_latency 2352 -from [get_ports axi_rst_n]
# axi_rst_n changes at any time, so it has no hold check
set_false_path -hold -from [get_ports axi_rst_n]
