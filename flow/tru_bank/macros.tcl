set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

# LINE SRAMS
# Both halves have their pins on one edge in M4, rd_out lowest. They stand at
# the west and east ends of the bank with their pin edges facing the central
# logic column: the western one R180 and the eastern one MX, which puts rd_out at
# the north end of both, under the release port, and the write data and
# controls lower down, toward the beats that enter from the south.
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lines [$inst getName]
  }
}
lassign [lsort $lines] west_half east_half
set line_master [[$block findInst $west_half] getMaster]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]

set line_bottom [expr {floor(($core_top - $line_height) / $row_height) * $row_height}]
set east_left [expr {floor(($core_right - $line_width) / $site_width) * $site_width}]
place_macro -macro_name $west_half -location [list $core_left $line_bottom] -orientation R180
place_macro -macro_name $east_half -location [list $east_left $line_bottom] -orientation MX

# REQUESTER SRAM
# The 64x28 is read with the first half of each release, so it stands in the
# central column just below the read data pins of the line SRAMs.
set requesters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend requesters [$inst getName]
  }
}
set requester_master [[$block findInst [lindex $requesters 0]] getMaster]
set requester_width [ord::dbu_to_microns [$requester_master getWidth]]
set requester_height [ord::dbu_to_microns [$requester_master getHeight]]
set column_middle [expr {($core_left + $line_width + $east_left) / 2.0}]
set requester_left [expr {floor(($column_middle - $requester_width / 2.0) / $site_width) * $site_width}]
set requester_bottom [expr {floor(($core_top - 14.0 - $requester_height) / $row_height) * $row_height}]
place_macro -macro_name [lindex $requesters 0] -location [list $requester_left $requester_bottom] -orientation R0

# HOLD BUFFER ROOM
# A soft blockage along each pin edge, beyond the halo where the rows end, keeps
# global placement out of room that the later legalizations and hold repair use.
set halo $::env(MACRO_ROWS_HALO_X)
set strip 0.864 ;# 40 um2, two BUFx2 for each of 264 inputs, since the hold budget allows no more
set west_box [[$block findInst $west_half] getBBox]
set east_box [[$block findInst $east_half] getBBox]
set west_edge [expr {[ord::dbu_to_microns [$west_box xMax]] + $halo}]
set east_edge [expr {[ord::dbu_to_microns [$east_box xMin]] - $halo}]
create_blockage -soft -region [list $west_edge [ord::dbu_to_microns [$west_box yMin]] \
  [expr {$west_edge + $strip}] [ord::dbu_to_microns [$west_box yMax]]]
create_blockage -soft -region [list [expr {$east_edge - $strip}] [ord::dbu_to_microns [$east_box yMin]] \
  $east_edge [ord::dbu_to_microns [$east_box yMax]]]
