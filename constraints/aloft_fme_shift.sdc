# aloft_fme scan shift mode

# Clocks
set core_period 10000
set fabric_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Test controls
# Test mode is held high, which lets the reset pins drive the internal resets.
# Scan enable is left free, so that its net is timed to every SE and clock
# gate pin, and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/aloft_fme.sdc
