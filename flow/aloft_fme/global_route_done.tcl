# Top hold repair after global routing

# Repair hold on global-routing parasitics
# Setup repair stays off here (global_route.tcl), but hold buffers stand
# beside their sinks and add no wire across the lanes. After the clock tree
# stage hold read +8.0 ps on placement parasitics and -88.7 ps on these
# (top-route-4). The enables are lifted, as in the clock tree stage, so that
# shift paths are repaired too.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1

global_route -start_incremental
unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

# Report against the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
