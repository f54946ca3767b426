# Routed ECO buffers for clock slew, slew and hold

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_constraints.tcl
eco_read_design

# Read the SPEF of the same wires
# flow/eco.tcl extracted it before the threshold swaps, which change no wire;
# ECO_SPEF names another for a second pass (flow/extract.tcl). Never extract in this session:
# extraction re-encodes the wires, and a database written after it lost M2
# jogs on the way to the GDS (lane-final-2).
set spef $::env(RESULTS_DIR)/5_3_route_pre_eco.spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_read_constraints

# Time hold on the project's derates alone
# The early derate on the lane's views guards hold before routing, where the
# clock wires are estimated. On extracted wires it would only add buffers
# that sign-off does not ask for.
if {[info exists ::env(HOLD_MACRO_CELLS)]} {
  set_timing_derate -cell_delay -early 0.95 [get_lib_cells $::env(HOLD_MACRO_CELLS)]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_slew_target $::env(ECO_CLOCK_SLEW_TARGET)
set slew_target $::env(ECO_SLEW_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_FLOOR)
set clock_buffer $::env(ECO_CLOCK_BUFFER)
set slew_buffer $::env(ECO_SLEW_BUFFER)
set hold_buffer $::env(ECO_HOLD_BUFFER)

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
eco_report "before"

# Macro outlines, kept clear of new cells by 2 um
set macro_outlines {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    lappend macro_outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc inside_box {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    if {[inside_box $box $x $y]} {
      return 1
    }
  }
  return 0
}

# Move a point that lies in a macro's clearance, but off the macro, out
# through the nearest side of the clearance
# A net that runs along a channel beside a lane lies in the clearance over
# its whole length, and its buffer fell back to the far end, beside its
# load, with 166 um of wire before it (top-route-17).
proc clear_point {x y} {
  foreach box $::macro_boxes outline $::macro_outlines {
    if {![inside_box $box $x $y]} {
      continue
    }
    if {[inside_box $outline $x $y]} {
      return {}
    }
    lassign $box x0 y0 x1 y1
    set moves [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]]
    set best {}
    foreach move $moves {
      set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$move]
      }
    }
    lassign $best distance x y
  }
  if {[inside_macro $x $y]} {
    return {}
  }
  return [list $x $y]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bterm [sta::sta_to_db_port [$pin port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the point nearest to a fraction of the way from one point to another
# that lies off every macro, on the straight line or on either L-shaped path
# between them. The router takes a net round a lane along a channel, and a
# buffer placed off the straight line near the far end left 165 um of wire
# before it (top-route-15).
proc free_point {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {max($dx + $dy, 1)}]
  foreach step {0 -0.05 0.05 -0.1 0.1 -0.15 0.15 -0.2 0.2 -0.25 0.25 -0.3 0.3 -0.35 0.35 -0.4 0.4} {
    set f [expr {$fraction + $step}]
    if {$f < 0.0 || $f > 1.0} {
      continue
    }
    set x [expr {round($x0 + $f * ($x1 - $x0))}]
    set y [expr {round($y0 + $f * ($y1 - $y0))}]
    set candidates [list [list $x $y]]
    set run [expr {$f * $length}]
    foreach first {vertical horizontal} {
      set leg [expr {$first eq "vertical" ? $dy : $dx}]
      if {$run <= $leg} {
        set along $run
        set across 0
      } else {
        set along $leg
        set across [expr {$run - $leg}]
      }
      if {$first eq "vertical"} {
        lassign [list $across $along] step_x step_y
      } else {
        lassign [list $along $across] step_x step_y
      }
      set x [expr {round($x0 + ($x1 >= $x0 ? 1 : -1) * $step_x)}]
      set y [expr {round($y0 + ($y1 >= $y0 ? 1 : -1) * $step_y)}]
      lappend candidates [list $x $y]
    }
    foreach point $candidates {
      set point [clear_point {*}$point]
      if {$point ne ""} {
        return $point
      }
    }
  }
  return $to
}

proc centroid {pins} {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $pins]
  return [list [expr {round($sx / double($count))}] [expr {round($sy / double($count))}]]
}

proc driver_of {net} {
  return [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
}

# Plan the clock slew fixes
# A leaf whose far registers see a slow edge gets a buffer of the tree's
# kind for each group of them, halfway from the leaf driver, driving that
# group alone. One buffer between two groups 170 um apart left both on long
# wires at 152 ps (top-route-14). The lanes' clock pins are left as they
# are, since a buffer there would move every path across the lane's edge.
set clock_group_span [expr {$::env(ECO_CLOCK_GROUP_SPAN) * $dbu}]
set clock_plan {}
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew_target} {
    set net [get_nets -of_objects $pin]
    dict lappend clock_nets [get_full_name $net] $pin
  }
}
dict for {name pins} $clock_nets {
  set groups {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] seed members
      lassign $seed sx sy
      if {abs($x - $sx) + abs($y - $sy) <= $clock_group_span} {
        lset groups $i [list $seed [concat $members [list $pin]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y] [list $pin]]
    }
  }
  # Drive the groups from the leaf itself where an earlier ECO pass put a
  # clock buffer on this net, so that no second buffer stacks behind it
  set driver [driver_of [get_nets $name]]
  set parent ""
  set driver_inst [[sta::sta_to_db_pin $driver] getInst]
  if {[string match eco_* [$driver_inst getName]] && [[$driver_inst getMaster] getName] eq $clock_buffer} {
    set parent [[[$driver_inst findITerm A] getNet] getName]
    set driver [driver_of [get_nets $parent]]
  }
  foreach group $groups {
    set members [lindex $group 1]
    set location [free_point [pin_xy $driver] [centroid $members] 0.5]
    lappend clock_plan [list $name $members $location $parent]
    puts [format "ECO plan: clock net %s, %d registers over %.0f ps, buffer at (%.1f %.1f)" $name [llength $members] \
      $clock_slew_target [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}

# Plan the slew fixes
# Most misses are two-pin nets of 150 to 350 um with a small driver. Buffers
# split the wire into spans of at most ECO_SLEW_SPAN, placed off the lanes.
# A single buffer halfway along 330 um still left 386 ps at its own input
# (top-route-14).
set slew_span [expr {$::env(ECO_SLEW_SPAN) * $dbu}]
set slew_plan {}
set slew_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_property $pin slew_max] <= $slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  dict lappend slew_nets [get_full_name $net] $pin
}
dict for {name pins} $slew_nets {
  set driver [driver_of [get_nets $name]]
  if {$driver eq ""} {
    puts "ECO plan: net $name has no driver pin, left alone"
    continue
  }
  set from [pin_xy $driver]
  set to [centroid $pins]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {max(1, int(ceil($length / double($slew_span))) - 1)}]
  set locations {}
  for {set i $count} {$i >= 1} {incr i -1} {
    lappend locations [free_point $from $to [expr {double($i) / ($count + 1)}]]
  }
  lappend slew_plan [list $name $pins $locations]
  set places {}
  foreach location $locations {
    lappend places [format "(%.1f %.1f)" {*}[lmap value $location {expr {$value / double($dbu)}}]]
  }
  puts [format "ECO plan: net %s from %s, %d pins over %.0f ps, %.0f um, %d buffers at %s" $name \
    [get_full_name $driver] [llength $pins] $slew_target [expr {$length / double($dbu)}] $count [join $places " "]]
}

# Plan the hold fixes
# Each endpoint short of the target gets a chain of hold buffers beside it,
# one buffer for each step of fast-corner delay missing, as far as its setup
# slack at the slow corner allows. Hold is planned again once the clock and
# slew buffers stand, since a clock buffer delays its registers' capture
# edge (top-route-14).
set hold_step $::env(ECO_HOLD_STEP_FAST)
set hold_cost $::env(ECO_HOLD_STEP_SLOW)
proc plan_hold {} {
  set plan {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_target] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "ECO plan: hold endpoint $name is a port, left alone"
      continue
    }
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($::hold_target - $slack) / $::hold_step))}]
    while {$count > 0 && $setup - $count * $::hold_cost < $::setup_floor} {
      incr count -1
    }
    if {$count == 0} {
      puts [format "ECO plan: hold %.1f ps at %s, setup %.1f ps leaves no room" $slack $name $setup]
      continue
    }
    lappend plan [list $name $count]
    puts [format "ECO plan: hold %.1f ps at %s, setup %.1f ps, %d buffers" $slack $name $setup $count]
  }
  puts "ECO plan: [llength $plan] hold endpoints"
  return $plan
}

# Stop here with ECO_REPORT_ONLY=1, or when nothing is to be done
# A later pass names its database ECO_RESULT, and keeps the one it read
# as it was when it has nothing to change.
set result 5_5_eco_buffers
if {[info exists ::env(ECO_RESULT)]} {
  set result $::env(ECO_RESULT)
}
puts "ECO plan: [llength $clock_plan] clock groups, [llength $slew_plan] nets for slew"
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  plan_hold
  puts "ECO: report only, nothing changed"
  exit
}
if {[llength $clock_plan] == 0 && [llength $slew_plan] == 0 && [llength [plan_hold]] == 0} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/$result.odb
  file delete $::env(RESULTS_DIR)/${result}_placed.odb
  puts "ECO: nothing to change, $result.odb is 5_route.odb as read"
  exit
}

# Remember every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Route with the level's own global-routing settings, where it has any
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
remove_fillers
global_route -start_incremental

# Insert a buffer and return the instance that now drives the loads
# The resizer makes the name unique, so the name asked for may not be it.
set serial 0
proc eco_insert {cell loads location} {
  incr ::serial
  set name eco_$::serial
  lassign $location x y
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  set driver [driver_of [get_nets -of_objects [lindex $loads 0]]]
  return [[[sta::sta_to_db_pin $driver] getInst] getName]
}

# Legalize the new cells around the others, which stay put
set settled $before
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::settled [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    dict set ::settled [$inst getName] 1
  }
}

# Insert the clock and slew buffers
set regrouped [dict create]
foreach item $clock_plan {
  lassign $item name pins location parent
  if {$parent ne ""} {
    set parent_net [$block findNet $parent]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $parent_net
    }
    dict set regrouped $name 1
  }
  eco_insert $clock_buffer $pins $location
}
foreach item $slew_plan {
  lassign $item name pins locations
  set loads $pins
  foreach location $locations {
    set buffer [eco_insert $slew_buffer $loads $location]
    set loads [get_pins $buffer/A]
  }
}

# Remove an earlier clock buffer left without registers
set rerouted {}
dict for {name flag} $regrouped {
  set net [$block findNet $name]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    } else {
      set driver $iterm
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    puts "ECO: clock buffer on $name removed, its registers regrouped"
  } else {
    lappend rerouted $net
  }
}
legalize
eco_report "after the clock and slew buffers, on the wires left"

# Insert the hold buffers
foreach item [plan_hold] {
  lassign $item name count
  set pin [get_pins $name]
  set location [pin_xy $pin]
  for {set i 0} {$i < $count} {incr i} {
    eco_insert $hold_buffer $pin $location
  }
}
legalize
eco_report "after insertion, on the wires left"

# Take the wires off each net that a new cell cut
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rerouted {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added buffers, [dict size $touched] nets to route again"

global_route -end_incremental

# Write the placed ECO for flow/eco_route.tcl
orfs_write_db $::env(RESULTS_DIR)/${result}_placed.odb
puts "ECO: ${result}_placed.odb written, to be routed"
