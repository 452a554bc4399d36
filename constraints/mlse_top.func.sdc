# mlse_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock and AXI4-Lite clock. axi_clk is clk divided by two outside the
# macro, with its rising edges on every other clk rising edge.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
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

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Samples from the equalizer
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data[*]}]

# Decisions to the demapper
set_output_delay {*}$core -max 530 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# AXI4-Lite, every port to or from an axi_clk flop, the handshake inputs
# through a few gates
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                           s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                            s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axi -max 1180 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1180 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports, 30% of their chain's clock. The highest chain is the AXI
# domain's own, every other one runs on clk.
set axi_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.3 * 1176}]
set_input_delay {*}$core -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

set axi_scan_budget [expr {0.3 * 2352}]
set_input_delay {*}$axi -max $axi_scan_budget [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi -min 0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi -max $axi_scan_budget [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi -min 0 [get_ports "scan_out\[$axi_chain\]"]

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
