# Engine fences off before legalization
# The fences have done their work in global placement. With them, the
# legalizer ran for over ten minutes without an end, and it could not reach
# the fenced cells that global placement had left over a memory. Left free,
# it moves those to the nearest free row and the rest hardly at all.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
