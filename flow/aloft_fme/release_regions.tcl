# Strip region release

# Remove the strip regions once global placement has put each unit in its
# strip. OpenROAD treats every region as a fence, whatever its type, so the
# port, repair and clock buffers that join no group could otherwise never
# use a strip, and legalization fails on those placed there.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "Regions: [$group getName] released with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
