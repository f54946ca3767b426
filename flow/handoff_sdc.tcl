# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$view_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the hand-off parasitics at every corner
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/$design.spef
}

# Read the mode's constraints on the built tree
# Port budgets count from the register nearest the mean clock arrival, which
# the sign-off tool's helper finds on the wires just read. The written file
# keeps that register as each port delay's reference pin. A placed layout
# has no tree, and its clocks stay ideal.
set mode $::env(VIEW_MODE)
set tree_built [expr {$view_source ne "3_place"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/${design}_$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Note the slacks, which the check must find again
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints expanded
# The file is checked in a fresh OpenSTA session before it takes its name.
write_sdc -no_timestamp $views/${design}_$mode.sdc.unchecked
puts "Views: $mode constraints of $design written for the check"
