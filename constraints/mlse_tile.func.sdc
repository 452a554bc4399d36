# mlse_tile, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition limit, from the slew at the tile's clk pin in its
# own sign-off (specification, section "Clock tree")
set_max_transition -clock_path 40 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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
