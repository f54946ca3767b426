# fme_lane scan shift mode

# Core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Shift holds scan enable and test mode high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/fme_lane.sdc
