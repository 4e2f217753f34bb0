# rdo_top sign-off: the L-shaped top with four placed lanes
include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.bumps.toml"]
design = "designs/rdo_top.json"
patience = 3

[files]
synth = "build/flow-top/base/results/1_2_yosys.v"
odb = "build/flow-top/base/results/6_final.odb"
gds = "build/flow-top/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_top.shift.sdc"]

# The link budgets hold in shift mode too, where both clocks run at 10 ns.
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "lvl_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rt_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# resets: rst_n from the clk source, aresetn from the aclk source
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "aresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]

# scan ports, set by the specification
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# A rate-table entry is 28 bits with the header flag in bit 31, and no
# register is wider than 24 bits (doc/interface.rst).
[[allow]]
what = "unread_input"
names = ["rt_data[28]", "rt_data[29]", "rt_data[30]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[3]"]
reason = "rt_data[30:28] are unused in both word types, and the register bits [31:24] with their byte strobe do not exist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]
name = "rdo_lane"
lef = "build/flow-lane/base/views-6_final/rdo_lane.lef"
gds = "build/flow-lane/base/results/6_final.gds"
lib = { slow = "build/flow-lane/base/views-6_final/rdo_lane_slow.lib", typical = "build/flow-lane/base/views-6_final/rdo_lane_typical.lib", fast = "build/flow-lane/base/views-6_final/rdo_lane_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
