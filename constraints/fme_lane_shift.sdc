# fme_lane scan shift mode

# Core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Test mode is held high. Scan enable is left free, so that its net is timed
# to every SE and clock gate pin, and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/fme_lane.sdc

# Scan enable
# The enable gets an input budget in this mode only, so that the flow's
# repair, which lifts the case analysis of the functional constraints, never
# times it at the functional clock.
set_input_delay {*}$outside -max $pin_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
