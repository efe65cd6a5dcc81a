# Lane tile: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 28,000 cells of one tile
cells = 56000

[limits]
# The tile's share of the 3% static drop on each rail, beside the top's 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Compute clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Compute clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Tile outline at 58% utilization: 51.408 x 172.8 um
[[goal]]
figure = "die_area_um2"
max = 8883.4
