# fme_lane memory test mode

# Core clock
set core_period 925.9
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Memory test runs in functional use, so scan shift and test mode are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST select
# The collar owns every SRAM input while a test runs, so the select of the
# SRAM input muxes is held at 1 and only the BIST side is timed into them.
set_case_analysis 1 [get_pins -of_objects [get_nets bist_select] -filter "direction == output"]

source constraints/fme_lane.sdc
