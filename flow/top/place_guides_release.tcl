# Regions and blockage of place_guides.tcl and place_channels.tcl off again

set block [ord::get_db_block]

foreach region [$block getRegions] {
  if { [string match frg_guide_* [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] eq "NULL" } {
    odb::dbBlockage_destroy $blockage
  }
}
