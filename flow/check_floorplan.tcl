# Floorplan, scan and constraint check

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message {since -1}} {
  global failures
  if {$since < 0 || $failures == $since} {
    puts "ok: $message"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Whether two boxes share area, given as {xMin yMin xMax yMax} lists
proc overlap {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc finish {what} {
  global failures design
  if {$failures > 0} {
    puts "check_floorplan: $design $what: $failures failures"
    exit 1
  }
  puts "check_floorplan: $design $what: passed"
  exit 0
}

# Constraints of one mode, when CHECK_MODE names it
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  puts "Checking the $mode constraints of $design on $database"
  set ::env(CORNERS) slow
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database

  # Stop on a query that matches nothing
  # Each query command is wrapped while the SDC is read, so that an empty
  # match fails instead of leaving a constraint on nothing.
  foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command ${command}_unchecked
    proc $command {args} [string map [list COMMAND $command] {
      set found [COMMAND_unchecked {*}$args]
      if {[llength $found] == 0} {
        fail "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set sdc constraints/${design}_$mode.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
  }
  read_sdc $sdc
  foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command {}
    rename ${command}_unchecked $command
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  # Find unconstrained endpoints
  # A scan input with no driver, or a scan output that nothing reaches yet,
  # waits for chain stitching and is only counted.
  set open_scan_inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
    }
  }

  # Open the clock gates
  # OpenSTA passes no edge through a clock gate whose SE is held at 1, which
  # sign-off does. While scan_en is 1, each gate's SE is held at 0 here
  # instead, so that its clock reaches the registers behind it.
  set scan_enable [sta::get_port_pin_error port [get_ports scan_en]]
  if {[sta::pin_case_logic_value $scan_enable] eq "1"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    foreach gate $gates {
      set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    }
    puts "Opened [llength $gates] clock gates"
  }

  set report [file join $::env(OBJECTS_DIR) check_setup_$mode.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
  set unstitched 0
  set unconstrained {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[dict exists $open_scan_inputs $name] || [string match {scan_out\[*\]} $name]} {
      incr unstitched
    } else {
      lappend unconstrained $name
    }
  }
  close $stream

  # Keep only what no set_max_delay bounds, since check_setup lists those too
  set unbounded {}
  foreach name $unconstrained {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {[llength $pin] == 0 || [llength [find_timing_paths -to $pin]] == 0} {
      lappend unbounded $name
    }
  }
  set unconstrained $unbounded
  if {[llength $unconstrained] > 0} {
    fail "[llength $unconstrained] unconstrained or unclocked items in $mode, first [lrange $unconstrained 0 4] (see $report)"
  } else {
    pass "every endpoint is constrained in $mode ($unstitched scan pins wait for stitching)"
  }
  finish "$mode constraints"
}

# Layout against the plan
puts "Checking the layout of $design on $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the routing limit
set limits [open signoff/$design.limits.toml]
set top_layer ""
set section ""
foreach line [split [read $limits] "\n"] {
  regexp {^\s*\[(\S+)\]} $line -> section
  if {$section eq "routing"} {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
  }
}
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Routing layers
set flow_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$flow_level > $top_level} {
  fail "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above the limit $top_layer"
} else {
  pass "signals stay on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal wire shapes above $top_layer"
}

# Pins
# Each signal pin must lie on its planned edge and below the layer limit.
proc planned_edge {design name} {
  if {$design eq "fme_lane"} {
    if {[regexp {^(tile_|core_clk$|core_rst_n$)} $name]} {
      return south
    }
    return north
  }
  if {[string match w_* $name]} {
    return west
  }
  if {[string match e_* $name]} {
    return east
  }
  return south
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set edge ""
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  set wanted [planned_edge $design $name]
  if {$edge ne $wanted} {
    lappend misplaced "$name on [expr {$edge eq {} ? {no edge} : $edge}] instead of $wanted"
  } elseif {[$layer getRoutingLevel] > $top_level} {
    lappend misplaced "$name on [$layer getName] above $top_layer"
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their planned edge, first [lrange $misplaced 0 4]"
} else {
  pass "every pin is on its planned edge"
}

# Macros
# Each macro is fixed, inside the core, on the grid, clear of the others, and
# carries a halo at least as wide as the row cut, with no row inside it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set rows [$block getRows]
set since $failures
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is outside the core"
  }
  if {[$box yMin] % 48 != 0 || ([$box xMin] % 48 != 0 && [$box xMin] % 54 != 0)} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the track and site grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set keepout [$inst getHalo]
  if {$keepout eq "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo || [$keepout xMax] < $halo || [$keepout yMax] < $halo} {
    fail "$name has no halo of $::env(MACRO_ROWS_HALO_X) um"
    continue
  }
  set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row $rows {
    if {[overlap $zone [corners [$row getBBox]]]} {
      fail "row [$row getName] reaches into the keep-out of $name"
      break
    }
  }
}
pass "[llength $macros] macros are fixed, on the grid, apart and kept out" $since

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Stand a macro against its planned orientation and edges, within a row
proc expect_macro {inst orient edges} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient] instead of $orient"
  }
  foreach edge $edges {
    switch $edge {
      west { set gap [expr {[$box xMin] - [$core xMin]}] }
      east { set gap [expr {[$core xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    if {$gap > 270} {
      fail "$name stands [um $gap] um from the $edge core edge instead of flush"
    }
  }
}

if {$design eq "fme_lane"} {
  # Outline
  # The starting utilization counts the synthesized cells and macros over
  # the core, as initialize_floorplan does.
  set synthesized [odb::dbDatabase_create]
  odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
  set area 0.0
  foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {100 * $area / $core_area}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($start - 54) > 1} {
    fail [format "starting utilization %.1f%% is more than a point from 54%%" $start]
  } else {
    pass [format "starting utilization %.1f%% (core %.1f x %.1f um)" $start [um [$core dx]] [um [$core dy]]]
  }
  if {abs($aspect - 1.6) > 0.05} {
    fail [format "core aspect %.2f:1 instead of 1.6:1" $aspect]
  }

  # Window banks and source SRAMs
  set since $failures
  set banks [macros_of fakeram7_64x256]
  set sources [macros_of fakeram7_128x64]
  if {[llength $banks] != 4 || [llength $sources] != 2} {
    fail "found [llength $banks] window banks and [llength $sources] source SRAMs"
  } else {
    expect_macro [lindex $banks 0] MY {west north}
    expect_macro [lindex $banks 1] MY {west south}
    expect_macro [lindex $banks 2] R0 {east north}
    expect_macro [lindex $banks 3] R0 {east south}
    expect_macro [lindex $sources 0] MY {north}
    expect_macro [lindex $sources 1] R0 {north}
    foreach {upper lower} $banks {
      set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
      set covered 0
      foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= [[$lower getBBox] xMin] && [$keepout yMin] <= [[$lower getBBox] yMax]
            && [$keepout xMax] >= [[$lower getBBox] xMax] && [$keepout yMax] >= [[$upper getBBox] yMin]} {
          set covered 1
        }
      }
      if {$gap < [ord::microns_to_dbu 4]} {
        fail "the bank column of [$upper getName] has a routing gap of [um $gap] um"
      } elseif {!$covered} {
        fail "the routing gap beside [$upper getName] has no placement blockage"
      }
    }
    set west_source [[lindex $sources 0] getBBox]
    set east_source [[lindex $sources 1] getBBox]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    if {[$west_source xMax] > $middle || [$east_source xMin] < $middle} {
      fail "the source SRAMs do not stand either side of the middle"
    }
    pass "window banks and source SRAMs stand as planned" $since
  }
} else {
  # Lane rows
  # Lanes 0 to 3 stand west to east in R0 in the north row, lanes 4 to 7
  # under them mirrored, and every channel is 12 um at most.
  set channel [ord::microns_to_dbu 12]
  set since $failures
  for {set index 0} {$index < 8} {incr index} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} {
      fail "u_lane$index is missing"
      continue
    }
    set box [$lane getBBox]
    set north [expr {$index < 4}]
    if {[$lane getOrient] ne [expr {$north ? "R0" : "MX"}]} {
      fail "u_lane$index is [$lane getOrient] instead of [expr {$north ? {R0} : {MX}}]"
    }
    if {$north && [$die yMax] - [$box yMax] > $channel} {
      fail "u_lane$index stands [um [expr {[$die yMax] - [$box yMax]}]] um from the north edge"
    }
    if {$north} {
      set below [[$block findInst u_lane[expr {$index + 4}]] getBBox]
      if {[$box xMin] != [$below xMin] || [$box yMin] - [$below yMax] > $channel || [$box yMin] <= [$below yMax]} {
        fail "u_lane$index and u_lane[expr {$index + 4}] do not share a centre channel of 12 um at most"
      }
    }
    if {$index % 4 != 3} {
      set next [[$block findInst u_lane[expr {$index + 1}]] getBBox]
      set gap [expr {[$next xMin] - [$box xMax]}]
      if {$gap <= 0 || $gap > $channel} {
        fail "the channel east of u_lane$index is [um $gap] um"
      }
    }
  }
  pass "lanes and channels stand as planned" $since

  # Unit strips
  # The strips are what the core leaves around the lanes. The centre of every
  # cell of a unit must lie inside its strip, except buffers and inverters,
  # which repair puts along the unit's wires.
  set lanes_left [$core xMax]
  set lanes_bottom [$core yMax]
  set lanes_right [$core xMin]
  for {set index 0} {$index < 8} {incr index} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} continue
    set box [$lane getBBox]
    set lanes_left [expr {min($lanes_left, [$box xMin])}]
    set lanes_bottom [expr {min($lanes_bottom, [$box yMin])}]
    set lanes_right [expr {max($lanes_right, [$box xMax])}]
  }
  set strips [dict create \
    west [list [$core xMin] [$core yMin] $lanes_left [$core yMax]] \
    east [list $lanes_right [$core yMin] [$core xMax] [$core yMax]] \
    south [list $lanes_left [$core yMin] $lanes_right $lanes_bottom]]
  set strip_of [dict create]
  foreach {strip names} {
    west  {u_west_reset u_tile_reset u_source_reset u_west_input u_desc_queue u_tile_distributor
           u_source_router}
    east  {u_east_reset u_result_collector}
    south {u_south_reset u_ahb_slave u_registers u_config_crossing u_status_crossing u_mbist_controller
           u_test_control}
  } {
    foreach name $names {
      dict set strip_of $name $strip
    }
  }

  set since $failures
  set outside [dict create]
  set inside 0
  set repeaters 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name /] 0]
    if {![dict exists $strip_of $unit]} continue
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr repeaters
      continue
    }
    lassign [dict get $strips [dict get $strip_of $unit]] left bottom right top
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $left || $y < $bottom || $x > $right || $y > $top} {
      dict lappend outside $unit $name
    } else {
      incr inside
    }
  }
  dict for {unit names} $outside {
    fail "[llength $names] cells of $unit lie outside the [dict get $strip_of $unit] strip, first [lrange $names 0 2]"
  }
  pass "$inside unit cells lie in their strips ($repeaters buffers and inverters not checked)" $since
}

# Scan flops
# Every plain flop must be a scan flop at placement, with its enable driven
# from the scan_en port through buffers only. The functional and memory test
# modes hold scan_en at 0 and so leave SI setup untimed; this is what makes
# that exception hold.
set scan_enable_port [expr {[info exists ::env(CHECK_SCAN_ENABLE_PORT)] ? $::env(CHECK_SCAN_ENABLE_PORT) : "scan_en"}]
proc driven_from_port {net port} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain 0
set scan 0
set loose_enable 0
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      incr loose_enable
      continue
    }
    set name [$net getName]
    if {![dict exists $enable_nets $name]} {
      dict set enable_nets $name [driven_from_port $net $scan_enable_port]
    }
    if {![dict get $enable_nets $name]} {
      incr loose_enable
    }
  }
}
if {$plain > 0 || $loose_enable > 0 || $scan == 0} {
  fail "$plain plain flops left, $loose_enable scan flops whose enable is not driven from $scan_enable_port"
} else {
  pass "$scan flops are scan flops with their enable driven from $scan_enable_port"
}

# Scan chains
# Each scan input must reach its scan output through a chain of scan flops,
# repair buffers aside, and every scan flop must lie on exactly one chain.
# A lane pin on the way is followed into that lane's chain of the same pin.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list lane $inst $index]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index]
    }
  }
  return $found
}

set chain_flops [dict create]
set chain_failures $failures
set chain_lengths {}
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set length 0
  set lanes 0
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind inst index
    if {$kind eq "port"} {
      if {$inst != $chain} {
        fail "chain $chain ends at scan_out\[$inst\]"
      }
      set ended 1
      break
    } elseif {$kind eq "lane"} {
      incr lanes
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {[dict exists $chain_flops [$inst getName]]} {
        fail "chain $chain: [$inst getName] is on two chains"
        break
      }
      dict set chain_flops [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {!$ended && $failures == $chain_failures} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend chain_lengths $length
  incr chain
}
if {$chain == 0} {
  fail "no scan_in ports"
}
if {[info exists ::env(SCAN_CHAINS)] && $chain != $::env(SCAN_CHAINS)} {
  fail "$chain scan chains, the plan has $::env(SCAN_CHAINS)"
}
if {[dict size $chain_flops] != $scan} {
  fail "[dict size $chain_flops] of $scan scan flops lie on a chain"
}
pass "$chain scan chains hold every one of $scan scan flops, [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] each" $chain_failures

# Placement legality
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  pass "placement is legal"
}

# Supplies
# Every supply pin is on its net, and each net's grid reaches every one.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  fail "[llength $open_supplies] supply pins unconnected, first [lrange $open_supplies 0 4]"
}

# M8 and M9 have no resistance in the platform, which stops the grid check.
foreach layer {M8 M9} resistance {8.4e-3 8.9e-3} {
  if {[[$tech findLayer $layer] getResistance] == 0} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    pass "$net reaches every supply pin"
  }
}

finish layout
