# Tile pins by edge
set_io_pin_constraint -region left:* -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {dec_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {clk rst_n cfg_* scan_*}]
