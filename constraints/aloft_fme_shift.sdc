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

# Scan enable
# The enable reaches the flops and clock gates of both clocks and gets the
# scan pins' 40% of the period from either. It gets the budget in this mode
# only, so that the flow's repair, which lifts the case analysis of the
# functional constraints, never times it at the functional clocks.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_en] -add_delay
