# aloft_fme memory test mode

# Clocks
set core_period 925.9
set fabric_period 2500
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Test controls
# Memory test runs in functional use, so scan shift and test mode are held at 0.
# The BIST select of the SRAM input muxes is inside the lanes, whose views
# carry the memory test paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/aloft_fme.sdc
