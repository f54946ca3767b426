# Hand-off netlist and parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set view_source $::env(VIEW_SOURCE)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
file mkdir $views

# Copy the final stage's own files
# The final report writes both from the final database, and the own checks
# on the final netlists read these very files. An earlier stage has neither,
# so its netlist is written here and its parasitics are estimated from the
# placement.
if {$view_source eq "6_final"} {
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/$design.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$design.spef
} else {
  load_design $view_source.odb $view_source.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  estimate_parasitics -placement -spef_file $views/$design.spef

  # Keep one of the estimate's files
  # It writes one for each corner, with the same wires in each, as the
  # kit's extraction has one corner too.
  set corners $::env(CORNERS)
  file rename -force $views/${design}_[lindex $corners 0].spef $views/$design.spef
  foreach corner [lrange $corners 1 end] {
    file delete $views/${design}_$corner.spef
  }
}
puts "Views: $design netlist and parasitics of $view_source written to $views"
