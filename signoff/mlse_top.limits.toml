# Doronicum-MLSE top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; the tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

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

# Throughput and latency, measured by the bench's workload run
[[goal]]
figure = "bench_decisions_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 256

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: 469.152 by 200.880 um, eight tiles in two rows
# between the feeder and reorder SRAM columns, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 94244.0
