# Placed layout picture

read_db $::env(RESULTS_DIR)/3_place.odb
set pictures build/flow_pictures
file mkdir $pictures

# Show cells, macros and the M4 SRAM rails; the straps would hide the
# placement.
set hidden {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
# Keep about 0.1 um to a pixel, so that the cells are still drawn, unless a
# width is asked for
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels [expr {min(8000, int($width * 10))}]
set name $::env(DESIGN_NAME)_placed
if {[info exists ::env(PICTURE_WIDTH)]} {
  set pixels $::env(PICTURE_WIDTH)
  set name ${name}_$pixels
}
save_image -width $pixels {*}$hidden $pictures/$name.png
puts "Picture: $pictures/$name.png"
