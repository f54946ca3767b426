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

# SRAMs
# The run-time Liberty keeps the kit's timing without power tables, so the
# specification's fixed SRAM power is the whole of it (flow/sram_liberty.py).
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]
lib = { slow = "build/sram_views/fakeram7_64x256.lib", typical = "build/sram_views/fakeram7_64x256.lib", fast = "build/sram_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
lib = { slow = "build/sram_views/fakeram7_128x64.lib", typical = "build/sram_views/fakeram7_128x64.lib", fast = "build/sram_views/fakeram7_128x64.lib" }

# Lane pin budgets
# Every lane input goes straight into a flop, so 70% of the period is left to
# the top's register and the wire across the channel. The two valids also
# enable their stream's whole input register, so 65% is left outside for them.
# Outputs leave 60%, because the top's relay register sits beside the lane.
[[timing.port]]
name = "tile_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6018]
output_ns = [0.0, 0.5556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "feed_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6018]
output_ns = [0.0, 0.5556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6481]
output_ns = [0.0, 0.5556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
# Chains are stitched after global placement, so the scan pins that the RTL
# ties off are rewired there.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by flow/scan_chains.tcl after global placement"

# Known structure
[[allow]]
what = "constant_output"
names = ["res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]"]
reason = "bits 53:50 of the result word are reserved and always 0 (interface, Result word)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset is a synchronous copy that the top's synchronizers already bypass in test mode, and its clock gates open on scan_en, so the lane reads no test_mode; the pin is kept as the lane's port list in the specification gives it"
