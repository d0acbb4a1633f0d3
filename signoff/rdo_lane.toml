include = "signoff/rdo_lane.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rdo_lane.synth.v"
def = "build/flow/final/rdo_lane.def"
gds = "build/flow/final/rdo_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rdo_lane.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
