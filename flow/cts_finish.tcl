# Clock tree completion

set block [ord::get_db_block]

# Follow a clock buffer back to the net that feeds its tree
proc tree_root {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Hang each SRAM clock pin on the nearest leaf of the register tree
# A leaf is a clock buffer whose output drives a register's clock pin. Only
# leaves of the SRAM's own ungated clock qualify.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst $net [tree_root $inst]]
      break
    }
  }
}
# Return 1 if a buffer's clock comes through the given net
proc fed_through {buffer net} {
  set current [[$buffer findITerm A] getNet]
  for {set hops 0} {$hops < 64 && $current ne "NULL"} {incr hops} {
    if {$current eq $net} {
      return 1
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set current [[$driver findITerm A] getNet]
  }
  return 0
}

# Rejoin registers that the flow split off a clock buffer
# The flow clones clock buffers next to their register loads after the
# PRE_CTS hook and before the tree builder, which never sees the clones'
# nets. On the top, 15 registers sat on two clones of the centre delay
# line's last buffer, 300 to 500 ps ahead of their tree (top-grt-7). Each
# goes to the nearest leaf below the buffer it was cloned from, and the
# clones and the wire buffers ahead of them are removed.
set rejoined 0
foreach clone [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$clone getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [$original findITerm Y] eq "NULL"} {
    continue
  }
  set original_net [[$original findITerm Y] getNet]
  if {$original_net eq "NULL" || [$original_net getSigType] ne "CLOCK"} {
    continue
  }
  set candidates {}
  foreach leaf $leaves {
    if {[fed_through [lindex $leaf 0] $original_net]} {
      lappend candidates $leaf
    }
  }
  if {![llength $candidates]} {
    error "clock tree: no leaf below $original_name for the loads of [$clone getName]"
  }
  set clone_net [[$clone findITerm Y] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $candidates {
      lassign [[[lindex $leaf 0] findITerm Y] getAvgXY] found bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr rejoined
  }

  # Remove the clone and the buffers that fed only it
  set feed [[$clone findITerm A] getNet]
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net
  while {$feed ne "NULL" && [llength [$feed getITerms]] == 1} {
    set driver [[lindex [$feed getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    set feed $next
  }
}
puts "Clock tree: $rejoined registers moved from cloned clock buffers to tree leaves"

foreach entry $::macro_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set candidates {}
  foreach leaf $leaves {
    if {[lindex $leaf 2] eq $old_net} {
      lappend candidates $leaf
    }
  }
  if {![llength $candidates]} {
    error "clock tree: no leaf buffer of $old_net for $name"
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $candidates {
    lassign $leaf buffer net
    lassign [[$buffer findITerm Y] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "Clock tree: %s on %s, %.1f um from its buffer" $name [[lindex $best 1] getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Level-specific clock work once the tree stands (the top's lane taps)
if {[info exists ::env(POST_TREE_TCL)] && $::env(POST_TREE_TCL) ne ""} {
  source $::env(POST_TREE_TCL)
}

# Put the scan chains in order of the clock leaves
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source flow/scan_reorder.tcl
}

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# tree has only now fixed.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# Take the hard macros' arcs faster for hold repair
# The derate goes into the stage's SDC, so that repair after global routing
# keeps it. Sign-off reads the constraints as written.
if {[info exists ::env(HOLD_MACRO_EARLY_DERATE)]} {
  set_timing_derate -cell_delay -early $::env(HOLD_MACRO_EARLY_DERATE) [get_lib_cells $::env(HOLD_MACRO_CELLS)]
}

# Time the scan shift paths too
# The functional constraints hold scan_en and test_mode at 0, which would
# leave every scan input of a flop untimed. Both are lifted for the flow's
# repair, so that the shift paths get their hold buffers, while sign-off
# times each mode with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Fanout limit for repair
# Where the level sets one, repair splits every net above it, so that a wide
# broadcast is buffered near its loads before routing.
if {[info exists ::env(REPAIR_MAX_FANOUT)]} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}

# Buffer the scan enable
# Held constant by the functional constraints, the enable reached every scan
# flop and clock gate as one unbuffered net, which repair left alone until now.
estimate_parasitics -placement
repair_design_helper

# Buffer the scan enable's port
# Repair leaves some loads on the port's own net, so where the level asks for
# it a buffer beside the pin takes those loads, and the port meets that buffer
# alone.
if {[info exists ::env(SCAN_EN_PORT_BUFFER)]} {
  estimate_parasitics -placement
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $::env(SCAN_EN_PORT_BUFFER) -net scan_en \
    -load_pins [get_pins -of_objects [get_nets scan_en]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_en_port_buffer
  set loads [llength [[$block findNet scan_en] getITerms]]
  if {$loads != 1} {
    error "scan enable: the port net has $loads loads after its buffer"
  }
}

# Count hold misses by kind of endpoint before repair
estimate_parasitics -placement
set margin $::env(HOLD_SLACK_MARGIN)
set misses [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[regexp {/(SI|D|SE)$} $pin -> kind]} {
  } elseif {[regexp {^[^/]*$} $pin]} {
    set kind port
  } else {
    set kind other
  }
  dict incr misses $kind
}
dict for {kind count} $misses {
  puts "Clock tree: $count hold endpoints below the margin at $kind"
}

# Repair setup and hold, then legalize
# Where SCAN_SETUP_REPAIR is 0, setup is repaired with scan_en and test_mode
# held at 0, as sign-off times the functional mode, and only hold repair sees
# the paths that the two enables select.
if {[info exists ::env(SCAN_SETUP_REPAIR)] && !$::env(SCAN_SETUP_REPAIR)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing_helper -setup
  unset_case_analysis [get_ports {scan_en test_mode}]

  # Repair hold with the kit's hold buffers where the level allows them
  set hold_args {}
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  }
  if {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)]} {
    lappend hold_args -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  }
  repair_timing_helper -hold {*}$hold_args
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
