# Far-lane relay placement

# The tile relay stands in the gap between lanes 1 and 2 and between lanes 5
# and 6, within 100 um above and below the centre channel, so that each bus
# bit comes in from the west and leaves to the east without running along
# the relay. A first window in the centre channel itself took every bit
# twice over its length, once in and once out, beside the relay's own pins,
# and global routing overflowed there by thousands of tracks (top-route-2,
# top-route-3). The feed relays stand just east of the gap, the north row's
# in the north channel and the south row's in the south strip. Global
# placement sees no reason to put a relay midway, since any point between
# the west strip and the far lanes gives the same wire length, and fences in
# the channels kept it from converging. The relays' registers are therefore
# set out on a grid in their windows after global placement, and
# legalization then finds each a site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find a lane's outline with its halo
proc lane_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "relays: no lane $name in [$block getName]"
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Windows
set reach [ord::microns_to_dbu 120.0]
set rise [ord::microns_to_dbu 100.0]
lassign [lane_box $block u_lane1] lane1_left north_bottom gap_left north_top
lassign [lane_box $block u_lane2] gap_right
lassign [lane_box $block u_lane5] lane5_left south_bottom lane5_right south_top
set windows [list \
  u_tile_relay [list [list $gap_left $north_bottom $gap_right [expr {$north_bottom + $rise}]] \
                     [list $gap_left [expr {$south_top - $rise}] $gap_right $south_top]] \
  g_feed_relay*0*.u_relay [list [list $gap_right $north_top [expr {$gap_right + $reach}] [$core yMax]]] \
  g_feed_relay*1*.u_relay [list [list $gap_right [$core yMin] [expr {$gap_right + $reach}] $south_bottom]]]

# Set out each relay's cells in rows across its windows
# Successive cells go to the windows in turn.
foreach {pattern boxes} $windows {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [lindex [split [$inst getName] /] 0]]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "relays: no cells of $pattern"
  }
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  for {set box_index 0} {$box_index < [llength $boxes]} {incr box_index} {
    lassign [lindex $boxes $box_index] left bottom right top
    set box_cells {}
    for {set index $box_index} {$index < [llength $cells]} {incr index [llength $boxes]} {
      lappend box_cells [lindex $cells $index]
    }
    set rows [expr {max(1, ($top - $bottom) / (2 * $row_height) - 1)}]
    set columns [expr {int(ceil(double([llength $box_cells]) / $rows))}]
    set pitch [expr {($right - $left) / max(1, $columns)}]
    set index 0
    foreach inst $box_cells {
      set x [expr {$left + $pitch * ($index / $rows) + $pitch / 4}]
      set y [expr {$bottom + (2 * ($index % $rows) + 1) * $row_height}]
      $inst setLocation $x $y
      incr index
    }
    puts [format "Relays: %d cells of %s set out in %d rows over %.1f x %.1f um at (%.1f, %.1f)" \
      [llength $box_cells] $pattern $rows [ord::dbu_to_microns [expr {$right - $left}]] \
      [ord::dbu_to_microns [expr {$top - $bottom}]] [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]]
  }
}
