# Doronicum-MLSE tile: the specification's limits.
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% per rail; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: a square of 88.56 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7843.0
