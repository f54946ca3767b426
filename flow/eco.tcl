# Routed ECO on extracted parasitics
#
# Reads the routed database (5_route.odb) and extracts it. With ECO_MODE=vt,
# the flow's choice, it finds the cells on the failing setup paths to swap to
# a faster threshold flavour, which changes no wire, and writes them to
# 5_4_eco_swaps.tcl for flow/eco_apply.tcl. Without it, it repairs slew,
# setup and hold, legalizes the new and resized cells and reroutes the nets
# whose pins changed or moved; on the routed lane that detailed routing was
# stopped at 975,225 violations in its first pass (lane-final-2). With
# ECO_REPORT_ONLY=1 it only reports. The full repair saves its result as
# 5_4_eco.odb in place of 5_route.odb, kept as 5_3_route_pre_eco.odb.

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

# Remember every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  puts "ECO: report only, nothing changed"
  exit
}

# Threshold swaps only
# The kit's LVT, RVT and SLVT flavours of a cell share one layout but for
# the implant, so swapping them leaves every wire as it is and needs no new
# routing. Detailed routing on a fully routed lane, which the full repair
# below needs, had reached 975,225 violations at 30% of its first pass.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "vt"} {
  set before_count [llength [$block getInsts]]
  # The resizer's threshold-only sequence crashed here (signal 11), so the
  # cells on each failing path are swapped one flavour faster by hand,
  # RVT to LVT to SLVT, until the paths meet the margin. Flops and clock
  # gates keep their flavour.
  set margin [expr {$::env(SETUP_SLACK_MARGIN) / 1000.0}]
  set faster {_R _L _L _SL}
  for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max [expr {$margin * 1000.0}]]
    if {[llength $paths] == 0} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [$pin instance]
        set master_name [get_property $cell ref_name]
        if {[string match SDF* $master_name] || [string match ICG* $master_name] || [string match DFF* $master_name]} {
          continue
        }
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
          continue
        }
        set next [expr {$flavour eq "R" ? "L" : "SL"}]
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
        if {$master eq "NULL"} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] ne $master_name} {
          continue
        }
        $inst swapMaster $master
        incr changed
      }
    }
    puts [format "ECO: round %d, %d paths below the margin, %d cells made faster, setup WNS %.1f ps" \
      $round [llength $paths] $changed [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$changed == 0} {
      break
    }
  }
  if {[llength [$block getInsts]] != $before_count} {
    error "ECO: threshold swaps added or removed cells"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {[$master getName] eq $old_master} {
      continue
    }
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} new_base
    set old [[ord::get_db] findMaster $old_master]
    if {$old_base ne $new_base || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "ECO: $name went from $old_master to [$master getName], not a threshold swap"
    }
    incr swapped
  }
  puts "ECO: $swapped threshold swaps, no cell moved or added"
  eco_report "after"

  # Apply the swaps to the routed database as read, not to this session's:
  # extraction re-encodes the wires, and a database written after it lost 9
  # tiny M2 jogs on the way to the GDS (lane-final-2).
  set swaps {}
  foreach inst [$block getInsts] {
    set old_master [lindex [dict get $before [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $old_master} {
      lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
  puts $stream "# Threshold swaps of the routed ECO, written by flow/eco.tcl"
  puts $stream "set eco_swaps \{"
  foreach swap $swaps {
    puts $stream "  [list $swap]"
  }
  puts $stream "\}"
  close $stream
  puts "ECO: [llength $swaps] swaps written to 5_4_eco_swaps.tcl"
  exit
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
