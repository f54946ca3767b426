# Routed ECO: route the placed buffers of flow/eco_buffers.tcl

source $::env(SCRIPTS_DIR)/load.tcl
set result $::env(ECO_RESULT)
read_db $::env(RESULTS_DIR)/${result}_placed.odb
set block [ord::get_db_block]

# Route every signal net again from the start
# With the old wires kept, the router's first pass still took up every net
# of the die, for as long as a first route takes (23 min against 22 in
# top-route-20), and in top-route-13, -18, -19 and -20 a later pass then
# stopped (DRT-1231) on a scan register's input pin without an access point,
# on a net that had kept its wires, 2 to 24 um from the nearest new cell.
# Routing that net again moved the stop to another pin, 45 min an attempt.
# A first route of the same guides has never stopped there.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO route: the wires of $cleared nets taken off"

set route_args [list -output_drc $::env(REPORTS_DIR)/${result}_drc.rpt -verbose 1]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend route_args $flag $::env($var)
  }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO route: the design has unrouted nets after detailed routing"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO route: $violations routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {$result eq "5_5_eco_buffers"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_swapped.odb
}
orfs_write_db $::env(RESULTS_DIR)/$result.odb
file copy -force $::env(RESULTS_DIR)/$result.odb $::env(RESULTS_DIR)/5_route.odb
puts "ECO route: $result.odb written and in place of 5_route.odb"
