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

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every access completes with an OKAY response (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[7:0] only (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 7 (interface, Registers: LAMBDA[7:0] and MBIST_CTRL[1:0])"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave ignores burst and protection information (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is NONSEQ or SEQ exactly when ahb_htrans[1] is set, and IDLE and BUSY both leave the registers alone"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin enters each clock domain through a reset synchronizer whose stages have no reset of their own (specification, Resets)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in test mode each reset pin bypasses its synchronizers and drives the internal resets directly, and both pins are held high while the chains shift (integration notes, Scan), so no reset changes during a shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.request_previous", "u_status_crossing.request", "u_status_crossing.request_previous"]
gated_by = ["u_south_reset.stage"]
reason = "requests and acknowledges of the four-phase configuration and status handshakes, each through a two-flop synchronizer; the core side's is cleared by the south strip's reset copy"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_lambda", "u_config_crossing.held_start", "u_config_crossing.held_algorithm"]
reason = "held configuration word, taken in the core domain only on the rising synchronized request, while the fabric side holds it until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status"]
reason = "held status word, taken in the fabric domain only on the rising synchronized request, while the core side holds it until the acknowledge"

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
# The top's own flops join the chains after global placement, after the
# lane chains that the RTL already strings together, so only the scan
# outputs are rewired.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by flow/scan_chains.tcl after global placement"
