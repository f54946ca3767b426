# aloft_fme scan shift mode

# Clocks
set core_period 10000
set fabric_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Test controls
# Shift holds scan enable and test mode high, which opens every clock gate and
# lets the reset pins drive the internal resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/aloft_fme.sdc
