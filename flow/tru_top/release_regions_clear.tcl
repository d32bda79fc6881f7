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

# The channel rows that release_tree.tcl took out go back as they were.
set property [odb::dbStringProperty_find $block channel_rows]
if {$property eq "NULL"} {
  error "No record of the channel rows taken out for global placement"
}
set sites {}
foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    dict set sites [$site getName] $site
  }
}
set rows [$property getValue]
foreach row $rows {
  lassign $row name site x y orient direction count spacing
  odb::dbRow_create $block $name [dict get $sites $site] $x $y $orient $direction $count $spacing
}
odb::dbProperty_destroy $property
puts "Channel rows put back: [llength $rows]"
