# Routed ECO design and constraints

# Read the routed database and its libraries, without constraints
proc eco_read_design {} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read the constraints once the extracted wires are in
# The stage's SDC measures port budgets from the register that stood nearest
# the mean clock arrival after the tree. The routed ECO's clock buffers move
# that mean, and sign-off measures it again on the final wires, so a session
# that read the stage's SDC found port paths 10 ps better than sign-off
# (top-route-15).
proc eco_read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
