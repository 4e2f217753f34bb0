# rdo_top sign-off: the L-shaped top with four placed lanes
include = "signoff/rdo_top.limits.toml"
design = "designs/rdo_top.json"
patience = 3

[files]
synth = "build/rdo_top/results/1_synth.v"
odb = "build/rdo_top/results/6_final.odb"
gds = "build/rdo_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_top.shift.sdc"]

[[macro]]
name = "rdo_lane"
lef = "build/rdo_lane/views/rdo_lane.lef"
gds = "build/rdo_lane/results/6_final.gds"
lib = { slow = "build/rdo_lane/views/rdo_lane_SS.lib", typical = "build/rdo_lane/views/rdo_lane_TT.lib", fast = "build/rdo_lane/views/rdo_lane_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
