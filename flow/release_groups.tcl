# Release the placement groups

# Remove the regions once the cells are spread
# The legalizer and the clock tree builder keep cells that join no group out
# of a region, so the port, repair and clock buffers of the channel groups
# would be pushed into the band and their nets would cross the macro rows.
# The global placement already holds each group in its place.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Groups: $released regions released after global placement"
