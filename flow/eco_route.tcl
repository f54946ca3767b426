# Routed ECO: route the placed buffers of flow/eco_buffers.tcl

# One attempt a session
# The router stops on a pin with no access point (DRT-1231) in its third
# pass, on a net that the ECO did not touch, and names it only in the log.
# The pin is then added to ECO_RESULT_reroute_pins.txt and the session
# fails; the next attempt routes that pin's net again from the start. The
# three pins of top-route-19 were inputs of scan registers 12 to 24 um from
# the nearest new cell, and pin_access alone found for each the access point
# that the database held.
source $::env(SCRIPTS_DIR)/load.tcl
set result $::env(ECO_RESULT)
set placed $::env(RESULTS_DIR)/${result}_placed.odb
set pins_file $::env(RESULTS_DIR)/${result}_reroute_pins.txt
read_db $placed
set block [ord::get_db_block]

# Route again from the start the nets of the pins listed
# ECO_REROUTE_PINS holds pins that earlier layouts stopped on.
proc reroute_pin {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO route: no pin $name"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO route: the net on $name is routed again"
}
set pins {}
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  set pins [split $::env(ECO_REROUTE_PINS)]
}
if {[file exists $pins_file]} {
  set stream [open $pins_file]
  lappend pins {*}[split [string trim [read $stream]] "\n"]
  close $stream
}
foreach name $pins {
  reroute_pin $name
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${result}_drc.rpt -verbose 1]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend route_args $flag $::env($var)
  }
}
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error "ECO route: detailed routing stopped: $message"
  }
  set log [file normalize $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $found] == 0} {
    error "ECO route: DRT-1231 without a pin in $log"
  }
  set name [lindex $found end]
  if {$name in $pins} {
    error "ECO route: stopped again on $name, whose net was routed again"
  }
  set stream [open $pins_file a]
  puts $stream $name
  close $stream
  error "ECO route: stopped on $name (DRT-1231), added to $pins_file for the next attempt"
}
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
