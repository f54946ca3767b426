# Clock taps for the lanes and the clock gates
#
# The lane clock pins are held off the tree builder's net (cts_prepare.tcl).
# With them on it, the builder made a macro tree for the lanes and put the
# top's clock gates on it, with long wires that repair later buffered, so
# that gated registers were clocked up to 300 ps after the others (run
# top-cts-3). Each lane pin now gets a tap of its own: a chain of buffers
# spread along the centre channel from the end of the clock trunk to the
# pin. The chain is lengthened until the lane's registers, at the pin's
# arrival plus the lane's mean insertion delay from its slow timing view,
# are clocked at the mean arrival of the top's own registers.

# ORFS sources this inside a procedure, so the procedures below find the
# block and the buffer for themselves.
source flow/aloft_fme/clock_chain.tcl
set block [ord::get_db_block]
set tap_step 60.0
set tap_tolerance 12.0

# Mean insertion delay of a lane from its slow view
proc lane_insertion {} {
  set lib_file ""
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *fme_lane_slow.lib $file]} {
      set lib_file $file
    }
  }
  if {$lib_file eq ""} {
    error "lane taps: no slow view of fme_lane among SLOW_LIB_FILES"
  }
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "lane taps: no $type rise value in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean clock arrival of the top's own registers, in ps
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks core_clk]] {
    set inst [$pin instance]
    if {[get_property $inst is_memory]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "lane taps: no timed register on core_clk"
  }
  return [expr {$sum / $count}]
}

# Build a chain of count buffers from the source net to the lane pin,
# spread evenly between the source driver and the pin
proc build_tap {lane iterm source count} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set driver ""
  foreach it [$source getITerms] {
    if {[$it isOutputSignal]} {
      set driver $it
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  lassign [clock_path "clock_tap_${lane}" $source $tap_master $count [list $x0 $y0 $x1 $y0 $x1 $y1]] net chain
  $iterm connect $net
  return $chain
}

proc remove_tap {iterm chain} {
  $iterm disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Group taps
# Each group root (clock_spines.tcl) hangs on the trunk's end until now. It
# gets a chain of buffers from there along the centre channel, through the
# nearest gap between lane columns and along its band, long enough that the
# group's registers arrive at the mean of the strips' registers.
set group_tolerance 12.0

# Nets on the clock path of each register, through buffers and clock gates
proc clock_path_nets {pin} {
  set nets {}
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    lappend nets [$net getName]
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots [concat $::clock_strip_nets [lmap name $::clock_groups {[[[$block findInst $name] findITerm Y] getNet] getName}]]
set members [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks core_clk]] {
  if {[get_property [$pin instance] is_memory]} {
    continue
  }
  foreach net [clock_path_nets $pin] {
    if {[lsearch -exact $roots $net] >= 0} {
      dict lappend members $net $pin
      break
    }
  }
}
# Take the group roots off the trunk's end before the strips are measured
foreach name $::clock_groups {
  [[$block findInst $name] findITerm A] disconnect
}
estimate_parasitics -placement
set strip_pins {}
foreach net $::clock_strip_nets {
  if {[dict exists $members $net]} {
    lappend strip_pins {*}[dict get $members $net]
  }
}
set strip_mean [mean_arrival $strip_pins]
if {$strip_mean eq ""} {
  error "group taps: no timed register on the strip spines"
}
puts [format "Group taps: strips' registers at %.1f ps" $strip_mean]

# Gaps between lane columns, and the strips, as x positions for the chains
set core [$block getCoreArea]
set lane_left {}
set lane_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fme_lane"} {
    lappend lane_left [[$inst getBBox] xMin]
    lappend lane_right [[$inst getBBox] xMax]
  }
}
set lane_left [lsort -integer -unique $lane_left]
set lane_right [lsort -integer -unique $lane_right]
set gaps [list [expr {([$core xMin] + [lindex $lane_left 0]) / 2}] [expr {([lindex $lane_right end] + [$core xMax]) / 2}]]
for {set index 0} {$index < [llength $lane_left] - 1} {incr index} {
  lappend gaps [expr {([lindex $lane_right $index] + [lindex $lane_left [expr {$index + 1}]]) / 2}]
}

# The trunk's end, where every chain starts
set source [$block findNet $::lane_clock_source]
if {$source eq "NULL"} {
  error "clock taps: no net $::lane_clock_source"
}
set source_pin ""
foreach it [$source getITerms] {
  if {[$it isOutputSignal]} {
    set source_pin $it
  }
}
lassign [$source_pin getAvgXY] found x0 y0
set source_pin_name "[[$source_pin getInst] getName]/[[$source_pin getMTerm] getName]"
set source_arrival [get_property [get_pins $source_pin_name] arrival_max_rise]

foreach name $::clock_groups {
  set root [$block findInst $name]
  set root_net [[[$root findITerm Y] getNet] getName]
  if {![dict exists $members $root_net]} {
    [$root findITerm A] connect $source
    puts "Group taps: $name has no register, left on the trunk's end"
    continue
  }
  set pins [dict get $members $root_net]
  set iterm [$root findITerm A]
  lassign [$iterm getAvgXY] found x y
  if {[string match *_centre_* $name]} {
    set points [list $x0 $y0 $x $y0 $x $y]
  } else {
    set gap [lindex $gaps 0]
    foreach candidate $gaps {
      if {abs($candidate - $x) < abs($gap - $x)} {
        set gap $candidate
      }
    }
    set points [list $x0 $y0 $gap $y0 $gap $y $x $y]
  }
  set length 0
  foreach {xa ya} [lrange $points 0 end-2] {xb yb} [lrange $points 2 end] {
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  set count [expr {max(1, int(ceil([ord::dbu_to_microns $length] / $tap_step)))}]
  for {set round 0} {$round < 6} {incr round} {
    lassign [clock_path "${name}_feed" $source [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $count $points] net chain
    $iterm connect $net
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    set arrival [get_property [get_pins $name/A] arrival_max_rise]
    if {abs($mean - $strip_mean) <= $group_tolerance || $round == 5} {
      break
    }
    set chain_delay [expr {max(1.0, $arrival - $source_arrival)}]
    set next [expr {max(1, int(round($count * ($chain_delay + $strip_mean - $mean) / $chain_delay)))}]
    if {$next == $count} {
      set next [expr {$mean < $strip_mean ? $count + 1 : max(1, $count - 1)}]
    }
    if {$next == $count} {
      break
    }
    remove_tap $iterm $chain
    set count $next
  }
  puts [format "Group taps: %s on %d buffers, %d registers at %.1f ps against the strips' %.1f" \
    $name $count [llength $pins] $mean $strip_mean]
}

# Clock gate taps
# The tree builder gives each clock gate's output a tree of its own, and
# does not balance it against the rest. A gate near the trunk's end then
# clocks its registers far ahead of the strips' (the relays' by about 380 ps
# with strip spines). Each such gate gets a delay line of buffers ahead of
# its clock pin, so that its registers arrive near the mean of the top's own
# registers. This runs before the lane taps, which aim at that mean.
set gate_tolerance 30.0
set gate_stage 26.0

# Mean clock arrival of the registers behind a clock gate, through buffers
proc gate_register_mean {gate} {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks core_clk]] {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set hops 0} {$hops < 32 && $net ne "NULL" && $net ne $gated_net} {incr hops} {
      set driver ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver [$it getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        set net "NULL"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $gated_net} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_target [top_register_mean]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tapped 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set mean [gate_register_mean $gate]
  if {$mean eq "" || $gate_target - $mean <= $gate_tolerance} continue
  set count [expr {int(round(($gate_target - $mean) / $gate_stage))}]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  $clock_pin disconnect
  set net [lindex [clock_chain "[$gate getName]_clock_delay" $net $delay_master $count $x $y $x $y] 0]
  $clock_pin connect $net
  incr tapped
  puts [format "Gate taps: %s %.1f ps ahead, %d buffers" [$gate getName] [expr {$gate_target - $mean}] $count]
}
puts "Gate taps: $tapped gates delayed"

# Lane taps
set insertion [lane_insertion]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[top_register_mean] - $insertion}]
puts [format "Lane taps: top registers' mean %.1f ps, lane insertion %.1f ps, pin target %.1f ps" \
  [expr {$target + $insertion}] $insertion $target]

set source_arrival [get_property [get_pins $source_pin_name] arrival_max_rise]

# Start with a buffer every tap_step, then scale the count by the delay
# still missing, a few rounds at most
set taps {}
foreach lane_name $::lane_clock_pins {
  set iterm [[$block findInst $lane_name] findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  set distance [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  set count [expr {max(1, int(ceil($distance / $tap_step)))}]
  set chain [build_tap $lane_name $iterm $source $count]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins $lane_name/core_clk] arrival_max_rise]
    if {abs($arrival - $target) <= $tap_tolerance} {
      break
    }
    set stage [expr {($arrival - $source_arrival) / $count}]
    set next [expr {max(1, int(round($count * ($target - $source_arrival) / ($arrival - $source_arrival))))}]
    if {$next == $count} {
      set next [expr {$arrival < $target ? $count + 1 : max(1, $count - 1)}]
    }
    remove_tap $iterm $chain
    set count $next
    set chain [build_tap $lane_name $iterm $source $count]
  }
  dict set taps $lane_name $count
}

# Report against the registers' mean once every tap is in
estimate_parasitics -placement
set mean [top_register_mean]
dict for {lane_name count} $taps {
  set arrival [get_property [get_pins $lane_name/core_clk] arrival_max_rise]
  puts [format "Lane taps: %s on %d buffers, pin at %.1f ps, registers at %.1f ps against the top's mean %.1f" \
    $lane_name $count $arrival [expr {$arrival + $insertion}] $mean]
}
