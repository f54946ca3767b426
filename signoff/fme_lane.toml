include = "signoff/fme_lane.limits.toml"
design = "designs/fme_lane.json"

[files]
synth = "build/fme_lane/synth.v"
odb = "build/fme_lane/final.odb"
gds = "build/fme_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fme_lane_func.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
