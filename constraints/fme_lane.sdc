# fme_lane clocks and pins

# Clock margins
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The SRAM Liberty is typical only, so its delays carry 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pin budgets
# Every lane input goes straight into a flop, so the lane keeps 30% of the period and the
# top has 70% for its register and the repeated wire to the farthest lane. The two valids
# also enable their stream's whole input register, 256 or 128 flops along the lane's edge,
# through a buffer tree, so the lane keeps 35% for them. Every output comes straight from
# a flop, but the lane keeps 40% for the run to its pin, because the top's relay register
# sits beside the lane.
set pin_budget [expr {0.7 * $core_period}]
set valid_budget [expr {0.65 * $core_period}]
set output_budget [expr {0.6 * $core_period}]

# Tile stream
set tile_inputs [get_ports {tile_valid tile_last tile_data[*]}]
set_input_delay {*}$outside -max $valid_budget [get_ports tile_valid]
set_input_delay {*}$outside -max $pin_budget [get_ports {tile_last tile_data[*]}]
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $output_budget [get_ports tile_credit]
set_output_delay {*}$outside -min 0 [get_ports tile_credit]

# Feed stream
set feed_inputs [get_ports {feed_valid feed_desc feed_data[*]}]
set feed_outputs [get_ports {feed_src_credit feed_desc_credit}]
set_input_delay {*}$outside -max $valid_budget [get_ports feed_valid]
set_input_delay {*}$outside -max $pin_budget [get_ports {feed_desc feed_data[*]}]
set_input_delay {*}$outside -min 0 $feed_inputs
set_output_delay {*}$outside -max $output_budget $feed_outputs
set_output_delay {*}$outside -min 0 $feed_outputs

# Result stream
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max $pin_budget [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Reset
set_input_delay {*}$outside -max $pin_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Memory test
set bist_inputs [get_ports {bist_start bist_algorithm}]
set bist_outputs [get_ports {bist_done bist_fail[*] bist_idle}]
set_input_delay {*}$outside -max $pin_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Scan chains
set_input_delay {*}$outside -max $pin_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable, minimum only
# The functional modes hold scan_en at 0 and only shift gives it a budget. A
# minimum delay alone lets the flow's hold repair, which lifts that case
# analysis, buffer the enable's paths to the SE and clock gate pins, and times
# no setup path from it at the functional clock.
set_input_delay {*}$outside -min 0 [get_ports scan_en]
