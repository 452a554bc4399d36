include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"
patience = 4

[files]
synth = "build/flow/tile/results/asap7/mlse_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/mlse_tile/base/6_final.odb"
gds = "build/flow/tile/results/asap7/mlse_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

# Port budgets of the tile, derived from the top's channel registers in the
# specification (section "Tile budgets")
[[timing.port]]
name = ["smp_*", "cfg_*", "dec_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The top's SRAM, needed only by the top-level bench that tests the tile in place
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
