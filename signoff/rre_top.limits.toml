# Reduction engine top: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# The top's share of the 3% static drop on each rail, beside the tile's 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Register bridge crossings and the asynchronous reset inputs
max_delay_ns = 1.0

# Compute clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Fabric clock, functional
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Compute clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Fabric clock, scan shift
[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Ingress links
[[timing.port]]
name = ["ing*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Egress link
[[timing.port]]
name = ["egr*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Refill bus stage
[[timing.port]]
name = ["refill_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["refill_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.530]

# AHB-Lite and interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan, shift only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload throughput
[[goal]]
figure = "bench_operands_per_cycle"
min = 64.0

# Last contribution to rounded result at the egress pins
[[goal]]
figure = "bench_result_latency_cycles"
max = 14

# Die outline at 58% tile utilization and 12 um channels: 1,047.024 x 181.44 um
[[goal]]
figure = "die_area_um2"
max = 189972.1
