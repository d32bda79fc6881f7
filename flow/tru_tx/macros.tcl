set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 0.27
set halo $::env(MACRO_ROWS_HALO_X)

# QUEUE REGISTER FILES
# Both stand against T's west edge, mirrored about the vertical axis (MY) so that
# their pins face east into the logic, with the read data still at the bottom
# of each pin edge, toward the packer by the south edge. The request queue is
# the northern one, under the fab_req pins; the snoop response queue stands
# below it, two halos apart.
set request_queue {}
set response_queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {set request_queue [$inst getName]}
    fakeregfile_64x64 {set response_queue [$inst getName]}
  }
}
set request_master [[$block findInst $request_queue] getMaster]
set request_height [ord::dbu_to_microns [$request_master getHeight]]
set response_master [[$block findInst $response_queue] getMaster]
set response_height [ord::dbu_to_microns [$response_master getHeight]]

set request_bottom [expr {floor(($core_top - $request_height) / $row_height) * $row_height}]
set response_bottom [expr {floor(($request_bottom - 2 * $halo - $response_height) / $row_height) * $row_height}]
place_macro -macro_name $request_queue -location [list $core_left $request_bottom] -orientation MY
place_macro -macro_name $response_queue -location [list $core_left $response_bottom] -orientation MY

# HOLD BUFFER ROOM
# A soft blockage along each pin edge, beyond the halo where the rows end, keeps
# global placement out of room that the later legalizations and hold repair use.
set strip 0.648 ;# 18 to 22 um2, two BUFx2 for each of about 140 switching inputs, as the hold budget allows
foreach queue [list $request_queue $response_queue] {
  set box [[$block findInst $queue] getBBox]
  set edge [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  create_blockage -soft -region [list $edge [ord::dbu_to_microns [$box yMin]] \
    [expr {$edge + $strip}] [ord::dbu_to_microns [$box yMax]]]
}
