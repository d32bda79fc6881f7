# The regions of release_tree.tcl guide global placement only. Port and repair
# buffers land inside them afterwards, and the detailed placer, which keeps
# every other cell out of a region, could not legalize them there. The regions
# are removed before repair, and the placed cells stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
