# Routed ECO: threshold swaps on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set final_pass [env_var_equals ECO_FINAL 1]
if {$final_pass} {
  source flow/eco_constraints.tcl
  eco_read_design
} else {
  load_design 5_route.odb 5_route.sdc
  set_propagated_clock [all_clocks]
}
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

set spef_stem 5_3_route_pre_eco
if {[info exists ::env(ECO_SPEF_STEM)]} {
  set spef_stem $::env(ECO_SPEF_STEM)
}
eco_extract $spef_stem

if {$final_pass} {
  eco_read_constraints
}
eco_report "before"

# Remember every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators

# Stop here with ECO_REPORT_ONLY=1
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  puts "ECO: report only, nothing changed"
  exit
}

# Swap thresholds only
# The kit's LVT, RVT and SLVT flavours of a cell share one layout but for
# the implant, so a swap leaves every wire as it is and needs no new
# routing. The swaps go to 5_4_eco_swaps.tcl for flow/eco_apply.tcl, and
# flow/eco_buffers.tcl reads this session's SPEF.
set before_count [llength [$block getInsts]]
# The resizer's threshold-only sequence crashed here (signal 11), so the
# cells on each failing path are swapped one flavour faster by hand,
# RVT to LVT to SLVT, until the paths meet the margin. Flops and clock
# gates keep their flavour.
set margin [expr {$::env(SETUP_SLACK_MARGIN) / 1000.0}]

# Keep hold in the final pass, after which no hold buffer follows
# It leaves a cell alone when the hold slack through it is below
# ECO_SWAP_HOLD_FLOOR.
set hold_floor ""
if {$final_pass} {
  set hold_floor $::env(ECO_SWAP_HOLD_FLOOR)
}

# List the pins on the data path of each failing path
# With port budgets measured on the final wires, reading a path's points
# crashed OpenSTA (signal 11, in PathExpanded::expand) on paths from ports
# whose input delay has a reference pin, so the final pass reads the pins
# from the report instead.
proc failing_paths {slack_max} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
               -slack_max $slack_max]
  if {!$::final_pass} {
    set found {}
    foreach path $paths {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
      lappend found $pins
    }
    return $found
  }
  set report $::env(REPORTS_DIR)/$::env(ECO_SWAPS)_paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $slack_max -format full -digits 1 > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set found {}
  set pins {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set pins {}
      set inside 1
    } elseif {$inside && [regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> name kind]} {
      if {$kind ni {in out}} {
        lappend pins [get_pins $name]
      }
    } elseif {$inside && [string match "*data arrival time*" $line]} {
      lappend found $pins
      set inside 0
    }
  }
  if {[llength $found] != [llength $paths]} {
    error "ECO: [llength $found] paths read from the report, [llength $paths] found"
  }
  return $found
}

for {set round 1} {$round <= 8} {incr round} {
  set paths [failing_paths [expr {$margin * 1000.0}]]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path_pins $paths {
    foreach pin $path_pins {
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
      if {$hold_floor ne "" && [get_property $pin slack_min] < $hold_floor} {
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
# Swap the drivers of nets over the slew target
# A net of 70 loads in the lane's tile decoder stayed at 332 ps after
# routing, 12 ps over the kit's limit, and a buffer added there would have
# to be placed and routed (lane-final-7). A faster driver of the same
# layout needs neither. Flops keep their flavour here too.
set slew_target 300
if {[info exists ::env(ECO_SWAP_SLEW_TARGET)]} {
  set slew_target $::env(ECO_SWAP_SLEW_TARGET)
}
set slew_hold_floor 10
if {[info exists ::env(ECO_SWAP_HOLD_FLOOR)]} {
  set slew_hold_floor $::env(ECO_SWAP_HOLD_FLOOR)
}
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slew_target} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set changed 0
  dict for {name pin} $drivers {
    set cell [$pin instance]
    set master_name [get_property $cell ref_name]
    if {[string match SDF* $master_name] || [string match ICG* $master_name] || [string match DFF* $master_name]} {
      puts "ECO: slew driver $name is a register, left alone"
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
      puts "ECO: slew driver $name is $master_name already"
      continue
    }
    if {[get_property $pin slack_min] < $slew_hold_floor} {
      puts "ECO: slew driver $name has too little hold slack"
      continue
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
    if {$master eq "NULL"} {
      continue
    }
    [sta::sta_to_db_inst $cell] swapMaster $master
    incr changed
  }
  puts "ECO: slew round $round, [dict size $drivers] drivers over $slew_target ps, $changed made faster"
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
set swaps_stem 5_4_eco_swaps
if {[info exists ::env(ECO_SWAPS)]} {
  set swaps_stem $::env(ECO_SWAPS)
}
set stream [open $::env(RESULTS_DIR)/$swaps_stem.tcl w]
puts $stream "# Threshold swaps of the routed ECO, written by flow/eco.tcl"
puts $stream "set eco_swaps \{"
foreach swap $swaps {
  puts $stream "  [list $swap]"
}
puts $stream "\}"
close $stream
puts "ECO: [llength $swaps] swaps written to $swaps_stem.tcl"
