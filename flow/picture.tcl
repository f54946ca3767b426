# Layout picture

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set pictures build/flow_pictures
file mkdir $pictures

# Choose what to show
# A placed picture shows cells, macros and the M4 SRAM rails, since the straps
# would hide the placement. A routed one shows the signal and clock wires on
# every layer, without the supply nets.
set shown {}
if {$stage eq "3_place"} {
  set name $::env(DESIGN_NAME)_placed
  foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend shown -display_option [list Layers/$layer false]
  }
} else {
  set name $::env(DESIGN_NAME)_routed
  foreach nets {Power Ground} {
    lappend shown -display_option [list Nets/$nets false]
  }
}

# Keep about 0.1 um to a pixel, so that the cells are still drawn, unless a
# width is asked for
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels [expr {min(8000, int($width * 10))}]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set pixels $::env(PICTURE_WIDTH)
  set name ${name}_$pixels
}
save_image -width $pixels {*}$shown $pictures/$name.png
puts "Picture: $pictures/$name.png"
