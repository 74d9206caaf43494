# Unpacker region off before legalization
# The region has done its work in global placement. With it, the legalizer
# stopped on an unpacker flop that it could not place inside the region
# (DPL-0017). Left free, it moves such cells to the nearest free row and the
# rest hardly at all. The RX port registers' region stays.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "unpacker"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}
