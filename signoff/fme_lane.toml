include = "signoff/fme_lane.limits.toml"
design = "designs/fme_lane.json"

[files]
synth = "build/flow_fme_lane/results/asap7/fme_lane/base/1_2_yosys.v"
odb = "build/flow_fme_lane/results/asap7/fme_lane/base/6_final.odb"
gds = "build/flow_fme_lane/results/asap7/fme_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fme_lane_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fme_lane_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fme_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Lane pin budgets
# Every lane pin is registered inside the lane, so 70% of the period is
# left to the top's register and the wire across the channel.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6481]
output_ns = [0.0, 0.6481]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
