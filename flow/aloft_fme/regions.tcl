# aloft_fme placement regions

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the lane array
# The strips are what the core leaves around the lanes and their halos.
set lanes_left [$core xMax]
set lanes_bottom [$core yMax]
set lanes_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fme_lane"} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set lanes_left [expr {min($lanes_left, [$box xMin] - [$halo xMin])}]
  set lanes_bottom [expr {min($lanes_bottom, [$box yMin] - [$halo yMin])}]
  set lanes_right [expr {max($lanes_right, [$box xMax] + [$halo xMax])}]
}

# Cut the strips on whole sites and rows
# The west and east strips run the full core height and the south strip
# fills the rest of the bottom, so the three share no area.
set west_edge [expr {[$core xMin] + ($lanes_left - [$core xMin]) / $site_width * $site_width}]
set east_edge [expr {[$core xMax] - ([$core xMax] - $lanes_right) / $site_width * $site_width}]
set south_edge [expr {[$core yMin] + ($lanes_bottom - [$core yMin]) / $row_height * $row_height}]
set strips [dict create \
  west [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  east [list $east_edge [$core yMin] [$core xMax] [$core yMax]] \
  south [list $west_edge [$core yMin] $east_edge $south_edge]]

# Assign the units
set units {
  west  {u_west_reset u_tile_reset u_source_reset u_west_input u_desc_queue u_tile_distributor
         u_source_router}
  east  {u_east_reset u_result_collector}
  south {u_south_reset u_ahb_slave u_registers u_config_crossing u_status_crossing u_mbist_controller
         u_test_control}
}

# Create one region and group per strip
# Global placement fences every region, whatever its type, and
# release_regions.tcl removes them after it, so that buffers may use the
# strips from then on.
set strip_of [dict create]
set groups [dict create]
foreach {strip names} $units {
  set region [odb::dbRegion_create $block ${strip}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $strips $strip]
  dict set groups $strip [odb::dbGroup_create $region ${strip}_strip]
  foreach name $names {
    if {[$block findModInst $name] eq "NULL"} {
      error "regions: no instance $name in [$block getName]"
    }
    dict set strip_of $name $strip
  }
}

# Add each unit's cells
# Cells are found by their hierarchical name, because the scan flops that
# scan_flops.tcl creates belong to the top module.
set count [dict create west 0 east 0 south 0]
set area [dict create west 0.0 east 0.0 south 0.0]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $strip_of $unit]} continue
  set strip [dict get $strip_of $unit]
  [dict get $groups $strip] addInst $inst
  set master [$inst getMaster]
  dict incr count $strip
  dict set area $strip [expr {[dict get $area $strip]
    + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Hold the relays in the west strip for global placement
# relays.tcl sets them out beside their lanes after global placement, so where
# they stand during it does not matter. Left free, their 1,256 cells crowded
# the channels with the lane controls and result relays, and the placement's
# overflow there circled above 0.35 instead of converging (top-cts-4).
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {[string match u_tile_relay $unit] || [string match g_feed_relay* $unit]} {
    [dict get $groups west] addInst $inst
    dict incr count west
  }
}

# Report the strips
foreach {strip names} $units {
  lassign [dict get $strips $strip] left bottom right top
  set width [ord::dbu_to_microns [expr {$right - $left}]]
  set height [ord::dbu_to_microns [expr {$top - $bottom}]]
  puts [format "Region %s: %.1f x %.1f um at (%.1f, %.1f), %d cells, %.0f um2 (%.1f%%): %s" \
    $strip $width $height [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
    [dict get $count $strip] [dict get $area $strip] \
    [expr {100 * [dict get $area $strip] / ($width * $height)}] [join $names {, }]]
}

