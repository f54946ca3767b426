kind = "block"
kit = "asap7"
cells = 54000

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5
