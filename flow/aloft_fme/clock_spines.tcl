# Strip clock spines

# The west and east strips hold most of the top's registers, 480 um either
# side of the trunk's end. Left to the tree builder, they hung on an H-tree
# across the whole die, about 25 buffers and 1,000 ps deep (top-cts-3). Each
# strip now gets a spine of its own along the centre channel, and the tree
# builder makes a tree for each strip from its spine's end. The sinks left
# near the middle (south strip, relays, lane controls) hang on a short delay
# line instead, because on the trunk's end itself they were clocked about
# 100 ps ahead of the strips.
set block [ord::get_db_block]
set trunk_net [$block findNet $::lane_clock_source]
set spine_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spine_step [ord::microns_to_dbu 60]

# Find the strips from the lane array
set lanes_left [[$block getCoreArea] xMax]
set lanes_right [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fme_lane"} {
    set lanes_left [expr {min($lanes_left, [[$inst getBBox] xMin])}]
    set lanes_right [expr {max($lanes_right, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]

# Find the trunk's end
set trunk_driver ""
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_driver $iterm
  }
}
lassign [$trunk_driver getAvgXY] found trunk_x trunk_y

# Build a spine of buffers from the trunk's end to a point in a strip
source flow/aloft_fme/clock_chain.tcl
proc build_spine {name source x0 y0 x1 y1 master step} {
  set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
  return [lindex [clock_chain $name $source $master $count $x0 $y0 $x1 $y1] 0]
}

set centre_stages 3
set west_x [expr {([$core xMin] + $lanes_left) / 2}]
set east_x [expr {([$core xMax] + $lanes_right) / 2}]
set west_net [build_spine clock_spine_west $trunk_net $trunk_x $trunk_y $west_x $trunk_y $spine_master $spine_step]
set east_net [build_spine clock_spine_east $trunk_net $trunk_x $trunk_y $east_x $trunk_y $spine_master $spine_step]

# Move each strip's sinks to its spine
set moved [dict create west 0 east 0]
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match clock_spine_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $lanes_left} {
    set strip west
    set net $west_net
  } elseif {$x > $lanes_right} {
    set strip east
    set net $east_net
  } else {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  dict incr moved $strip
}

# Move the remaining sinks behind the centre delay line
set centre_sinks {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal] || [string match clock_spine_* [[$iterm getInst] getName]]} {
    continue
  }
  lappend centre_sinks $iterm
}
set centre_net [lindex [clock_chain clock_centre $trunk_net $spine_master $centre_stages \
  $trunk_x $trunk_y $trunk_x [expr {$trunk_y + $centre_stages * [ord::microns_to_dbu 2]}]] 0]
foreach iterm $centre_sinks {
  $iterm disconnect
  $iterm connect $centre_net
}
detailed_placement
puts "Clock spines: [dict get $moved west] sinks on [$west_net getName], [dict get $moved east] on\
  [$east_net getName], [llength $centre_sinks] on [$centre_net getName]"

# Build a tree on each spine, on the trunk's end, on fabric_clk and behind
# each clock gate
set tree_nets [list [$west_net getName] [$east_net getName] [$centre_net getName] \
  [[[$block findBTerm fabric_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
puts "Clock spines: [llength $tree_nets] nets for the tree builder"
