include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.power.toml"]
design = "designs/mlse_top.json"
patience = 8
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/mlse_top/base/6_final.odb"
gds = "build/flow/top/results/asap7/mlse_top/base/6_final.gds"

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
