include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.power.toml"]
design = "designs/mlse_top.json"
patience = 8
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/mlse_top/eco/6_final.odb"
gds = "build/flow/top/results/asap7/mlse_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "mlse_tile"
lef = "build/flow/tile/views/mlse_tile.lef"
gds = "build/flow/tile/results/asap7/mlse_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/views/mlse_tile_slow.lib", typical = "build/flow/tile/views/mlse_tile_typical.lib", fast = "build/flow/tile/views/mlse_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Asynchronous resets, each into the two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.meta"]
modes = ["func"]
reason = "rst_n is asserted and released at any time and is synchronized to clk in two flops before it resets the core domain"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset_ctrl.u_axi_sync.meta"]
modes = ["func"]
reason = "axi_rst_n is asserted and released at any time and is synchronized to axi_clk in two flops before it resets the AXI domain"

# AXI4-Lite bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]",
  "s_axil_awaddr[1]", "s_axil_wdata[8]", "s_axil_wdata[9]",
  "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]",
  "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
  "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
  "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]",
  "s_axil_wstrb[3]"]
reason = "registers are word aligned, hold at most 8 bits in the low byte, and are written when s_axil_wstrb[0] is set (interface specification, register map)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every access is answered OKAY, as the interface specification states for the whole address range"
