include = "signoff/fsched_c3_tile.limits.toml"
design = "designs/fsched_c3_tile.json"

[files]
synth = "build/c3/tile/synth/fsched_tile.v"
def = "build/c3/tile/orfs/results/asap7/fsched_tile/base/6_final.def"
gds = "build/c3/tile/orfs/results/asap7/fsched_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fsched_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsched_tile/shift.sdc"]

# PORT BUDGETS
# The tile's shares of the period at its own pins, derived in the implementation plan from the top floorplan.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after the first placement"
