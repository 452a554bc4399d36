# Top pins by edge. The AXI4-Lite pins stay on the north edge above the
# west strip, so that the slave sits in the north-west corner.
source $::env(MLSE_FLOORPLAN)
set axi_east $floorplan(west_strip)

set_io_pin_constraint -region left:* -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {dec_*}]
set_io_pin_constraint -region top:0-$axi_east -pin_names [get_ports {s_axil_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {clk axi_clk rst_n axi_rst_n scan_*}]
