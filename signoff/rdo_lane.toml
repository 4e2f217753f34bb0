# rdo_lane sign-off: the hardened lane partition
include = "signoff/rdo_lane.limits.toml"
design = "designs/rdo_lane.json"

[files]
synth = "build/flow-lane/base/results/1_2_yosys.v"
odb = "build/flow-lane/base/results/6_final.odb"
gds = "build/flow-lane/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane.shift.sdc"]

# Port budgets, derived from the top's floorplan in the lane SDCs: each lane
# port meets a top register one clk cycle away across at most 250 um.

# inputs broadcast to all four lanes
[[timing.port]]
name = "cand_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cand_header*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cand_last"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rtw_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

# inputs of each lane's own
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "cand_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "cost_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lvl_req_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lvl_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

# outputs to the top
[[timing.port]]
name = "cand_ready*"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "cost_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "lvl_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "lvl_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "lvl_last"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
