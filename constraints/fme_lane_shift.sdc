# fme_lane scan shift mode

# Core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Test mode is held high. Scan enable is left free, so that its net is timed
# to every SE and clock gate pin, and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/fme_lane.sdc
