# aloft_fme functional mode

# Clocks
set core_period 925.9
set fabric_period 2500
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Test controls
# Scan shift and test mode are off in functional use, so both are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/aloft_fme.sdc
