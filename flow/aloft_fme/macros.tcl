# aloft_fme lane placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set lane [[ord::get_db] findMaster fme_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set west_strip 25.0
set south_strip 30.0
set channel 11.9

# Lanes go on the M5 track grid, so that their pins meet the top's tracks
proc on_grid {value} {
  return [format %.3f [expr {round($value / 0.048) * 0.048}]]
}

# North row
# Lanes 0 to 3 stand west to east in R0, their tile pins facing the centre
# channel and one channel from the north edge.
set north [on_grid [expr {$die_top - $channel - $lane_height}]]
for {set index 0} {$index < 4} {incr index} {
  set x [on_grid [expr {$west_strip + $index * ($lane_width + $channel)}]]
  place_macro -macro_name u_lane$index -location [list $x $north] -orientation R0
}

# South row
# Lanes 4 to 7 are mirrored about the x axis, so their tile pins face the
# centre channel too and their other pins face the south strip.
set south [on_grid $south_strip]
for {set index 0} {$index < 4} {incr index} {
  set x [on_grid [expr {$west_strip + $index * ($lane_width + $channel)}]]
  place_macro -macro_name u_lane[expr {$index + 4}] -location [list $x $south] -orientation MX
}

# Keep-outs
# A 1 um halo keeps repeaters off the lane edges and leaves the middle of
# each channel to them.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
for {set index 0} {$index < 8} {incr index} {
  odb::dbBox_create [$block findInst u_lane$index] $halo $halo $halo $halo
}
