# aloft_fme outline

# The lanes stand in two rows of four. A 25 um strip on the west holds the
# input registers and distribution, 20 um on the east the collector, and
# 30 um on the south the registers, MBIST and test control. The channels
# between lanes, between the rows and along the north edge are 11.9 um, so
# they stay within 12 um once the lanes are on the track grid.
set lane [[ord::get_db] findMaster fme_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set west_strip 25.0
set east_strip 20.0
set south_strip 30.0
set channel 11.9
set margin 1.0

# Derive the die from the lane size
set width [expr {$west_strip + 4 * $lane_width + 3 * $channel + $east_strip}]
set height [expr {$south_strip + 2 * $lane_height + 2 * $channel}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "Outline: die $width x $height um from lanes of $lane_width x $lane_height um"
