# Strip clock spines

# The west and east strips hold most of the top's registers, 480 um either
# side of the trunk's end. Left to the tree builder, they hung on an H-tree
# across the whole die, about 25 buffers and 1,000 ps deep (top-cts-3). Each
# strip now gets a spine of its own along the centre channel, and the tree
# builder makes a tree for each strip from its spine's end.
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

# Group the remaining sinks by band, lane column and kind
# The sinks between the strips (lane controls, result relays, the south
# strip's units and the relays' clock gates) spread over the whole die. On
# one tree from the trunk's end they reached 860 to 955 ps, ten levels deep,
# against the strips' 750 to 830 (top-grt-7). Each band (north channel,
# centre, south strip) of each lane column now gets a root buffer of its
# own at its sinks' centroid and a small tree below it. clock_taps.tcl
# then feeds each root by a chain from the trunk's end, long enough that
# the group's registers meet the strips' mean. Clock gates form groups of
# their own, since the registers behind a gate come a gate and a tree later
# than those beside it: with both on one root, the core reset synchronizer
# ran 150 ps ahead of the relay registers behind the tile relay's gate
# (top-route-10). A sink in a channel between two lanes joins the nearest
# band: counted in the centre band, lane 4's BIST status registers at the
# south end of their channel shared a leaf with its reset stage 135 um away,
# at a clock slew of 414 ps (top-route-10).
set north_bottom [[$block getCoreArea] yMin]
set south_top [[$block getCoreArea] yMax]
set centre_low [[$block getCoreArea] yMin]
set centre_high [[$block getCoreArea] yMax]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set column_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fme_lane"} {
    set box [$inst getBBox]
    set north_bottom [expr {max($north_bottom, [$box yMax])}]
    set south_top [expr {min($south_top, [$box yMin])}]
    if {[$box yMin] < $middle} {
      set centre_low [expr {max($centre_low, [$box yMax])}]
    } else {
      set centre_high [expr {min($centre_high, [$box yMin])}]
    }
    lappend column_left [$box xMin]
  }
}
set column_left [lsort -integer -unique $column_left]
set groups [dict create]
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal] || [string match clock_spine_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set centre_distance [expr {max(0, $centre_low - $y, $y - $centre_high)}]
  if {$y > $north_bottom || $north_bottom - $y < $centre_distance} {
    set band north
  } elseif {$y < $south_top || $y - $south_top < $centre_distance} {
    set band south
  } else {
    set band centre
  }
  set column 0
  for {set index 1} {$index < [llength $column_left]} {incr index} {
    if {$x >= [lindex $column_left $index]} {
      set column $index
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set kind gates
  } else {
    set kind registers
  }
  dict lappend groups ${band}_${column}_$kind $iterm
}

set ::clock_groups {}
set ::clock_strip_nets [list [$west_net getName] [$east_net getName]]
set group_nets {}
dict for {group sinks} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  lassign [clock_chain clock_group_$group $trunk_net $spine_master 1 \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]] net buffers
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_groups [[lindex $buffers 0] getName]
  lappend group_nets [$net getName]
  puts "Clock spines: group $group, $count sinks on [$net getName]"
}
detailed_placement
puts "Clock spines: [dict get $moved west] sinks on [$west_net getName], [dict get $moved east] on\
  [$east_net getName], [dict size $groups] groups between them"

# Build a tree on each spine, on each group's root, on fabric_clk and
# behind each clock gate
set tree_nets [list [$west_net getName] [$east_net getName] {*}$group_nets \
  [[[$block findBTerm fabric_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
puts "Clock spines: [llength $tree_nets] nets for the tree builder"
