# Lane tile sign-off
include = "signoff/rre_tile.limits.toml"
design = "designs/rre_tile.json"

[files]
synth = "build/rre_tile/1_synth.v"
odb = "build/rre_tile/final.odb"
gds = "build/rre_tile/final.gds"

# Port budgets derived in the specification, section Timing budgets
[[timing.port]]
name = ["ing*_data*"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = ["refill_in*"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = ["refill_out*"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["egr_data*"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["write_valid*"]
input_ns = [0.0, 0.821]

[[timing.port]]
name = ["issue_*", "rst_n"]
input_ns = [0.0, 0.941]

[[timing.port]]
name = ["stall"]
input_ns = [0.0, 0.771]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/rre_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_tile.shift.sdc"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement stage swaps every flip-flop for its scan twin and stitches the two chains"
