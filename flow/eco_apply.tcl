# Apply the routed ECO's threshold swaps to the routed database as read
#
# flow/eco.tcl finds the swaps on extracted parasitics and writes them to
# 5_4_eco_swaps.tcl. This session reads 5_route.odb alone, without
# extraction, swaps each cell's master to the flavour given, checks that the
# two share a footprint, and saves 5_4_eco.odb in place of 5_route.odb
# (kept as 5_3_route_pre_eco.odb).

# A later pass names its swaps ECO_SWAPS and its database ECO_RESULT
set swaps_stem 5_4_eco_swaps
set result 5_4_eco
if {[info exists ::env(ECO_SWAPS)]} {
  set swaps_stem $::env(ECO_SWAPS)
  set result $::env(ECO_RESULT)
}

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/$swaps_stem.tcl
set count 0
foreach swap $eco_swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO apply: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_base
  if {$old_base ne $new_base || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO apply: $name from [$old getName] to $master_name is not a threshold swap"
  }
  $inst swapMaster $master
  incr count
}
if {$result eq "5_4_eco"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_3_route_pre_eco.odb
}
write_db $::env(RESULTS_DIR)/$result.odb
file copy -force $::env(RESULTS_DIR)/$result.odb $::env(RESULTS_DIR)/5_route.odb
puts "ECO apply: $count threshold swaps, $result.odb in place of 5_route.odb"
