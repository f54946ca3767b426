# aloft_fme clocks and ports

# Clock margins
set_clock_uncertainty -setup 28 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {w_tile_ready w_src_ready w_desc_ready}]
set_load 10 [get_ports {e_res_valid e_res_data[*]}]
set_load 5 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 5 [get_ports {scan_out[*]}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# West ports
set west_inputs [get_ports {w_tile_valid w_tile_data[*] w_tile_lane[*] w_tile_last
                            w_src_valid w_src_data[*] w_desc_valid w_desc_data[*]}]
set west_outputs [get_ports {w_tile_ready w_src_ready w_desc_ready}]
set_input_delay {*}$core_outside -max 370 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 370 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East ports
set_input_delay {*}$core_outside -max 415 [get_ports e_res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports e_res_ready]
set_output_delay {*}$core_outside -max 415 [get_ports {e_res_valid e_res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {e_res_valid e_res_data[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 31 are on core_clk and chain 32 on fabric_clk. The tester side
# gets 40% of the period each way, so that a chain still unstitched, which
# passes straight from pin to pin, closes as well.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * $core_period}]
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[32]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[32]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[32]}]

# Scan enable, minimum only
# The functional modes hold scan_en at 0 and only shift gives it a budget. A
# minimum delay alone lets the flow's hold repair, which lifts that case
# analysis, buffer the enable's paths to the SE and clock gate pins, and times
# no setup path from it at the functional clocks.
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_en] -add_delay

# Asynchronous resets
# Both resets are asserted and released through two-flop synchronizers in each
# domain, so outside test mode a pin reaches only the first stage of its two
# synchronizers and has no clocked budget. A bound of one core period keeps the
# two first stages of a pin within a cycle of each other. In scan test the pins
# drive the internal resets, and the same bound, which is then a period of the
# shift clock, covers every register.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock domain crossings
# The clocks are asynchronous. Every path from fabric_clk to core_clk ends at a
# two-flop synchronizer or at a register that takes a word the handshake holds
# stable, so it is bounded to one core period, which keeps the bits of a word
# together, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The status words and the acknowledge return the same way from core_clk to
# fabric_clk and take the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
