# Test input: the plain SDC of mlse_tile (func, SS) with smp_valid 5 ps later than its budget
# Port delays count from the clock edge at the clock port and include the
# mean clock arrival at the registers at this corner, so they hold for the
# SS corner only.

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition limit, from the slew at the tile's clk pin in its
# own sign-off (specification, section "Clock tree")
set_max_transition -clock_path 40 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {cfg_addr[*] cfg_wr_data[*] cfg_wr_en
    clk rst_n scan_en scan_in[*] smp_data[*] smp_first smp_swap smp_valid}]
set_load 5 [get_ports {cfg_rd_data[*] dec_data[*] dec_valid scan_out[*]}]

# Channel registers at the top, west and north edges
# 200 ps after clk at the register nearest its mean arrival (279.325 ps, late)
set_input_delay -clock clk -max 479.325 [get_ports {cfg_addr[*] cfg_wr_data[*] cfg_wr_en rst_n
    smp_data[*] smp_first smp_swap}]
set_input_delay -clock clk -max 484.325 [get_ports smp_valid]
# 0 ps after clk at the register nearest its mean arrival (242.388 ps, early)
set_input_delay -clock clk -min 242.388 [get_ports {cfg_addr[*] cfg_wr_data[*] cfg_wr_en rst_n
    smp_data[*] smp_first smp_swap smp_valid}]

# Channel registers at the top, east and north edges
# 200 ps before clk at the register nearest its mean arrival (279.325 ps, late)
set_output_delay -clock clk -max -79.325 [get_ports {cfg_rd_data[*] dec_data[*] dec_valid}]
# 0 ps before clk at the register nearest its mean arrival (242.388 ps, early)
set_output_delay -clock clk -min -242.388 [get_ports {cfg_rd_data[*] dec_data[*] dec_valid}]

# Scan ports, 30% of the period
# 352.8 ps after clk at the register nearest its mean arrival (279.325 ps, late)
set_input_delay -clock clk -max 632.125 [get_ports {scan_en scan_in[*]}]
# 0 ps after clk at the register nearest its mean arrival (242.388 ps, early)
set_input_delay -clock clk -min 242.388 [get_ports {scan_en scan_in[*]}]
# 352.8 ps before clk at the register nearest its mean arrival (279.325 ps, late)
set_output_delay -clock clk -max 73.475 [get_ports {scan_out[*]}]
# 0 ps before clk at the register nearest its mean arrival (242.388 ps, early)
set_output_delay -clock clk -min -242.388 [get_ports {scan_out[*]}]

# Clocks after the tree
set_propagated_clock [get_clocks clk]
