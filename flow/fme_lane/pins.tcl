# fme_lane pin placement

source flow/edge_pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Keep pins clear of the SRAM columns
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
set inner_left [expr {$die_left + $bank_width + 6}]
set inner_right [expr {$die_right - $bank_width - 6}]
set middle [expr {($die_left + $die_right) / 2}]

# South edge: tile stream, clock and reset
# The clock and reset sit in the middle with the tile bus split either side,
# so the top's centre channel reaches every bit the same way in both rows.
set south_middle [list tile_valid tile_last core_rst_n core_clk tile_credit]
place_row [bus tile_data 128] $die_bottom $inner_left [expr {$middle - 4}]
place_row $south_middle $die_bottom [expr {$middle - 2}] [expr {$middle + 2}]
place_row [lrange [bus tile_data 256] 128 end] $die_bottom [expr {$middle + 4}] $inner_right

# North edge: feed, results, memory test and scan
set feed [concat feed_valid feed_desc [bus feed_data 128] feed_src_credit feed_desc_credit]
set result [concat res_valid [bus res_data 64] res_credit]
set test [concat bist_start bist_algorithm bist_done [bus bist_fail 6] bist_idle \
  test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set north_pins [concat $feed $result $test]
place_row $north_pins $die_top $inner_left $inner_right

# Check every pin is placed
check_pins_placed
