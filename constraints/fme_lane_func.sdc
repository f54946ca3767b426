# fme_lane functional mode

# Core clock
set core_period 925.9
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Scan shift and test mode are off in functional use, so both are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fme_lane.sdc
