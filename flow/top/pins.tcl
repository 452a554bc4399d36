# Top pins by edge
set_io_pin_constraint -region left:* -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {dec_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {clk axi_clk rst_n axi_rst_n s_axil_* scan_*}]
