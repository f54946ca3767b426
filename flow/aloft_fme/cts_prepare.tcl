# Top clock tree preparation

source flow/cts_prepare.tcl

# Core clock trunk
# core_clk enters at the south-middle pin and rises in the middle channel to
# the centre channel, where the tree builder takes over. The trunk buffers
# are placed here and then fixed, so every branch of the tree, to the lanes
# and to the strips, starts at the die centre.
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fme_lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
set column_left [lsort -integer -unique [lmap box $lane_boxes {$box xMin}]]
set column_right [lsort -integer -unique [lmap box $lane_boxes {$box xMax}]]
set row_bottom [lsort -integer -unique [lmap box $lane_boxes {$box yMin}]]
set row_top [lsort -integer -unique [lmap box $lane_boxes {$box yMax}]]
if {[llength $column_left] != 4 || [llength $row_bottom] != 2} {
  error "clock trunk: expected four lane columns in two rows"
}
set trunk_x [expr {([lindex $column_right 1] + [lindex $column_left 2]) / 2}]
set trunk_top [expr {([lindex $row_top 0] + [lindex $row_bottom 1]) / 2}]

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set trunk_bottom [[$clock_port getBBox] yMax]

# Space the buffers at most 60 um apart, the last one in the centre channel
set step [ord::microns_to_dbu 60]
set count [expr {int(ceil(double($trunk_top - $trunk_bottom) / $step))}]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sinks [$port_net getITerms]
set feed $port_net
set trunk_buffers {}
for {set i 1} {$i <= $count} {incr i} {
  set y [expr {$trunk_bottom + ($trunk_top - $trunk_bottom) * $i / $count}]
  set buffer [odb::dbInst_create $block $master clock_trunk_$i]
  $buffer setLocation $trunk_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set feed [odb::dbNet_create $block clock_trunk_net_$i]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  lappend trunk_buffers $buffer
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $feed
}
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  puts [format "Clock trunk: %s at (%.1f, %.1f)" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "Clock trunk: [llength $sinks] core_clk sinks on [$feed getName]"

# Hold the lane clock pins off the tree builder's net
# clock_taps.tcl gives each its own tap once the register tree stands.
set ::lane_clock_source [$feed getName]
set ::lane_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fme_lane"} {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] ne $feed} {
      error "clock trunk: [$inst getName] is not on the trunk's net"
    }
    $iterm disconnect
    lappend ::lane_clock_pins [$inst getName]
  }
}
puts "Clock trunk: [llength $::lane_clock_pins] lane clock pins held off the tree"

# Spines for the strips and a delay line for the middle
source flow/aloft_fme/clock_spines.tcl
