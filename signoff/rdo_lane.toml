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

# The lane alone, in states that the top never reaches: sixteen candidates
# held with no keep or drop, and the ring's 512 words filled. The RTL comes
# from designs/rdo_lane.json, and the macros need their models as there.
[[extra_bench]]
top = "rdo_lane_tb"
files = ["models/fakeregfile_128x64.v", "models/fakeram_256x64.v", "models/fakeram7_64x28.v",
  "tb/rdo_lane_tb.sv"]
plusargs = ["+test=count +seed=1", "+test=words +seed=2"]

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

# The residual samples are 16 bits wide on the link, and the lane reads bits
# [8:0] of each (doc/specification.rst, Candidate format).
[[allow]]
what = "unread_input"
names = ["cand_data[9]", "cand_data[10]", "cand_data[11]", "cand_data[12]",
  "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[25]",
  "cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[29]",
  "cand_data[30]", "cand_data[31]", "cand_data[41]", "cand_data[42]",
  "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]",
  "cand_data[47]", "cand_data[57]", "cand_data[58]", "cand_data[59]",
  "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[63]",
  "cand_data[73]", "cand_data[74]", "cand_data[75]", "cand_data[76]",
  "cand_data[77]", "cand_data[78]", "cand_data[79]", "cand_data[89]",
  "cand_data[90]", "cand_data[91]", "cand_data[92]", "cand_data[93]",
  "cand_data[94]", "cand_data[95]", "cand_data[105]", "cand_data[106]",
  "cand_data[107]", "cand_data[108]", "cand_data[109]", "cand_data[110]",
  "cand_data[111]", "cand_data[121]", "cand_data[122]", "cand_data[123]",
  "cand_data[124]", "cand_data[125]", "cand_data[126]", "cand_data[127]"]
reason = "bits [15:9] of each residual sample are not read, as the specification states"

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
