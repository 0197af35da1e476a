# The macro placer lays soft blockages into the channels between macros, where
# the partition's grid registers belong. They are removed here, and the hard
# blockages of the halos stay.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
