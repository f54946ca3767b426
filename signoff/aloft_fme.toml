include = ["signoff/aloft_fme.limits.toml", "signoff/aloft_fme_bumps.toml"]
design = "design.json"

[files]
synth = "build/flow_aloft_fme/results/asap7/aloft_fme/base/1_2_yosys.v"
odb = "build/flow_aloft_fme/results/asap7/aloft_fme/base/6_final.odb"
gds = "build/flow_aloft_fme/results/asap7/aloft_fme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aloft_fme_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/aloft_fme_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aloft_fme_shift.sdc"]

# Shift-mode port budgets
# The locked budgets cover func and mbist. In shift the same figures are kept,
# against the 10 ns shift clock.
[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports
# Each scan pin meets a top-level chain flop near the south edge, so 40% of
# the shift period is left outside.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Hardened lane
[[macro]]
name = "fme_lane"
lef = "build/flow_fme_lane/results/asap7/fme_lane/views/fme_lane.lef"
gds = "build/flow_fme_lane/results/asap7/fme_lane/base/6_final.gds"
lib = { slow = "build/flow_fme_lane/results/asap7/fme_lane/views/fme_lane_slow.lib", typical = "build/flow_fme_lane/results/asap7/fme_lane/views/fme_lane_typical.lib", fast = "build/flow_fme_lane/results/asap7/fme_lane/views/fme_lane_fast.lib" }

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

# Scan
# The top's own flops join the chains after global placement, ahead of the
# lane chains that the RTL already strings together.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by flow/scan_chains.tcl after global placement"
