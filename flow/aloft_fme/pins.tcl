# aloft_fme pin placement

source flow/edge_pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# West edge
# The tile port faces the centre channel that carries the tile bus, with the
# descriptor port below it and the source port above it.
set middle [expr {($die_bottom + $die_top) / 2}]
set tile [concat w_tile_valid w_tile_ready w_tile_last [bus w_tile_lane 3] [bus w_tile_data 256]]
set descriptor [concat w_desc_valid w_desc_ready [bus w_desc_data 64]]
set source [concat w_src_valid w_src_ready [bus w_src_data 128]]
place_column $descriptor $die_left [expr {$die_bottom + 32}] [expr {$middle - 85}]
place_column $tile $die_left [expr {$middle - 80}] [expr {$middle + 80}]
place_column $source $die_left [expr {$middle + 85}] [expr {$die_top - 4}]

# East edge
set result [concat e_res_valid e_res_ready [bus e_res_data 64]]
place_column $result $die_right [expr {$middle - 20}] [expr {$middle + 20}]

# South edge
# Clocks and resets enter at the middle, with the AHB-Lite slave to the west
# and the test pins to the east.
set centre [expr {($die_left + $die_right) / 2}]
set ahb [concat ahb_hsel [bus ahb_haddr 32] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] ahb_hready ahb_hreadyout \
  [bus ahb_hrdata 32] ahb_hresp]
set clocks [list fabric_rst_n fabric_clk core_clk core_rst_n]
set test [concat test_mode scan_en [bus scan_in 33] [bus scan_out 33]]
place_row $ahb $die_bottom [expr {$centre - 200}] [expr {$centre - 10}]
place_row $clocks $die_bottom [expr {$centre - 3}] [expr {$centre + 3}]
place_row $test $die_bottom [expr {$centre + 10}] [expr {$centre + 120}]

# Check every pin is placed
check_pins_placed
