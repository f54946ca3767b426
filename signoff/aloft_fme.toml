include = "signoff/aloft_fme.limits.toml"
design = "design.json"

[files]
synth = "build/aloft_fme/synth.v"
odb = "build/aloft_fme/final.odb"
gds = "build/aloft_fme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aloft_fme_func.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
