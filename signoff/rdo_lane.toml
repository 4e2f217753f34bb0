# rdo_lane sign-off: the hardened lane partition
include = "signoff/rdo_lane.limits.toml"
design = "designs/rdo_lane.json"

[files]
synth = "build/rdo_lane/results/1_synth.v"
odb = "build/rdo_lane/results/6_final.odb"
gds = "build/rdo_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
