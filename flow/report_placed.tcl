# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup at the slow corner
set slow [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "Setup at SS: WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew}

# Hold at the fast corner
set fast [sta::find_scene fast]
set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "Hold at FF before the tree: WNS %.1f ps" $hold]

# Cells and area
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
}
puts [format "Standard cells: %d (%.0f um2), scan flops %d, SLVT %.1f%%" $cells $area $flops \
  [expr {100.0 * $slvt / $cells}]]
report_design_area
