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

# Scan data inputs
# With scan_en held at 0, every scan flop's SE pin is 0 and its SI input is
# never captured. The kit's SDFH gives the SI setup check no condition on SE,
# so the check would still be made at the functional period, on chain hops
# that carry hold buffers for shift. SI setup is timed in the shift mode at
# the shift clock; SI hold stays timed here too. A hardened lane's scan
# inputs lead only to its chains' first SI pins, so they count as SI pins
# too. A netlist from before scan insertion has no SI pin, and then no
# exception.
set scan_data_inputs [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet {u_lane*/scan_in[*]}]]
if {[llength $scan_data_inputs] > 0} {
  set_false_path -setup -to $scan_data_inputs
}

# Scan outputs
# With scan_en held at 0 each scan output follows the last flop of its chain,
# which ends in a lane up to 300 um from the south edge, and nothing outside
# reads it. Its setup is timed in the shift mode at the shift clock, and its
# hold stays timed here.
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/aloft_fme.sdc
