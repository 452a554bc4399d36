# mlse_tile, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
if {![info exists ::env(MLSE_SCAN_EN_FREE)]} {
  # Scan enable is low in functional mode. The flow sets MLSE_SCAN_EN_FREE
  # to leave it free, so that hold is repaired on the shift paths too.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
if {![info exists ::env(MLSE_NO_PORT_DRIVER)]} {
  # Timing views are written without drivers, because
  # write_timing_model would add the clock port's driver to every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Channel registers at the top, west and north edges
set outside [at_mean_arrival clk]
set channel_inputs [get_ports {smp_valid smp_first smp_swap smp_data[*] cfg_wr_en cfg_addr[*] cfg_wr_data[*] rst_n}]
set_input_delay {*}$outside -max 200 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs

# Channel registers at the top, east and north edges
set channel_outputs [get_ports {dec_valid dec_data[*] cfg_rd_data[*]}]
set_output_delay {*}$outside -max 200 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Scan ports, 30% of the period
set scan_budget [expr {0.3 * 1176}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
