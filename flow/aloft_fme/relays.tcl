# Far-lane relay placement

# The relays stand just east of the channel between lanes 1 and 2 (and 5
# and 6), along the channel that carries their bus: the tile relay in the
# centre channel, the north row's feed relay in the north channel and the
# south row's in the gap between lanes 5 and 6, above the south strip. East
# of the gap the bus to the near lanes has ended, so each bit crosses a
# window once, on its way in or on its way out. A window that began 60 um
# west of the gap also carried the near lanes' bus there, and global
# routing overflowed in it by thousands of tracks (top-route-2). Global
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

# Windows, each reaching 120 um east along its channel from the gap
set reach [ord::microns_to_dbu 120.0]
lassign [lane_box $block u_lane1] lane1_left north_bottom gap_left north_top
lassign [lane_box $block u_lane2] gap_right
lassign [lane_box $block u_lane5] lane5_left south_bottom lane5_right south_top
set windows [list \
  u_tile_relay            [list $gap_right $south_top [expr {$gap_right + $reach}] $north_bottom] \
  g_feed_relay*0*.u_relay [list $gap_right $north_top [expr {$gap_right + $reach}] [$core yMax]] \
  g_feed_relay*1*.u_relay [list $gap_left $south_bottom $gap_right [expr {$south_bottom + $reach}]]]

# Set out each relay's cells in rows across its window
foreach {pattern window} $windows {
  lassign $window left bottom right top
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [lindex [split [$inst getName] /] 0]]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "relays: no cells of $pattern"
  }
  set rows [expr {max(1, ($top - $bottom) / (2 * $row_height) - 1)}]
  set columns [expr {int(ceil(double([llength $cells]) / $rows))}]
  set pitch [expr {($right - $left) / max(1, $columns)}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set x [expr {$left + $pitch * ($index / $rows) + $pitch / 4}]
    set y [expr {$bottom + (2 * ($index % $rows) + 1) * $row_height}]
    $inst setLocation $x $y
    incr index
  }
  puts [format "Relays: %d cells of %s set out in %d rows over %.1f x %.1f um at (%.1f, %.1f)" \
    [llength $cells] $pattern $rows [ord::dbu_to_microns [expr {$right - $left}]] \
    [ord::dbu_to_microns [expr {$top - $bottom}]] [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]]
}
