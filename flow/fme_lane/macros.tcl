# fme_lane macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macros go on the site grid in x and the M4 track grid in y, where
# place_macro keeps them. Round towards the inside of the core.
proc on_grid {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

# Find the SRAMs
set banks [macros_of fakeram7_64x256]
set sources [macros_of fakeram7_128x64]
if {[llength $banks] != 4 || [llength $sources] != 2} {
  error "expected four window banks and two source SRAMs, found [llength $banks] and [llength $sources]"
}
set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set source_master [[ord::get_db] findMaster fakeram7_128x64]
set source_width [ord::dbu_to_microns [$source_master getWidth]]
set source_height [ord::dbu_to_microns [$source_master getHeight]]

# Window bank columns
# Banks 0 and 1 hold window A at the west end, mirrored so that their pins face
# east. Banks 2 and 3 hold window B at the east end with their pins facing west.
# Even-row banks stand at the north edge and odd-row banks at the south edge.
set west [on_grid $core_left 0.054 up]
set east [on_grid [expr {$core_right - $bank_width}] 0.054 down]
set south [on_grid $core_bottom 0.048 up]
set north [on_grid [expr {$core_top - $bank_height}] 0.048 down]
set column_gap [expr {$north - $south - $bank_height}]
if {$column_gap < 4.0} {
  error "the core is too short for two window banks and a routing gap ($column_gap um)"
}
place_macro -macro_name [lindex $banks 0] -location [list $west $north] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $west $south] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $east $north] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $east $south] -orientation R0
puts "Window banks: columns at x $west and $east um, routing gap [format %.2f $column_gap] um"

# Source SRAMs
# The source buffer stands north-middle, near the feed and result pins, with
# the two SRAMs' pin edges facing each other across a shared channel.
set source_channel 12.0
set middle [expr {($core_left + $core_right) / 2}]
set source_top [on_grid [expr {$core_top - $source_height}] 0.048 down]
set source_west [on_grid [expr {$middle - $source_channel / 2 - $source_width}] 0.054 down]
set source_east [on_grid [expr {$middle + $source_channel / 2}] 0.054 up]
place_macro -macro_name [lindex $sources 0] -location [list $source_west $source_top] -orientation MY
place_macro -macro_name [lindex $sources 1] -location [list $source_east $source_top] -orientation R0

# Keep-outs
# Every SRAM gets a halo as wide as the row cut around it, and the gap inside
# each bank column stays free of cells for the read buses.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach name [concat $banks $sources] {
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}
foreach {upper lower} $banks {
  set upper_box [[$block findInst $upper] getBBox]
  set lower_box [[$block findInst $lower] getBBox]
  set gap [odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
  $gap setSoft
}
