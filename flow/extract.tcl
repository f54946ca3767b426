# Extraction of the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Write the SPEF only
# The database is never written after extraction, which re-encodes the
# wires (lane-final-2).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STEM).spef
puts "Extraction: $::env(EXTRACT_STEM).spef written"
