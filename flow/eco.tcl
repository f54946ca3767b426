# Routed ECO: the last slew, setup and hold repair, on extracted parasitics
#
# Reads the routed database (5_route.odb), extracts it, repairs what the
# placement and global-route estimates left (slew first, then setup, then
# hold), legalizes only the new and resized cells, and reroutes only the nets
# whose pins changed or moved. The result is saved as 5_4_eco.odb and takes
# the place of 5_route.odb, which is kept as 5_3_route_pre_eco.odb, so the
# final stage runs on it unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract, and read the parasitics once for each corner
proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

eco_extract 5_3_route_pre_eco
eco_report "before"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  puts "ECO: report only, nothing changed"
  return
}

# Remember every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells around the others, which stay put
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off each net whose pins changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $changed)}]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed new, resized or moved cells, [dict size $touched] nets to route again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend route_args $flag $::env($var)
  }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets after detailed routing"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: $violations routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 5_4_eco
eco_report "after"

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_3_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
puts "ECO: 5_4_eco.odb written and in place of 5_route.odb"
