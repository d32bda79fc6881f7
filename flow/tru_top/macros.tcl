set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# PARTITION ROW
# T stands at the west end and the four banks follow eastward in instance order,
# every partition in R0, so that all banks share one view. The south band is
# 22.95 um deep and the channels 8.1 um wide, before place_macro moves each
# partition onto the routing tracks; the north band takes what is left above.
set band 22.95
set channel 8.1
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tru_tx {set transmit [$inst getName]}
    tru_bank {lappend banks [$inst getName]}
  }
}

set row_bottom [expr {$core_bottom + $band}]
set left [expr {$core_left + $channel}]
foreach partition [concat [list $transmit] [lsort $banks]] {
  place_macro -macro_name $partition -location [list $left $row_bottom] -orientation R0
  set left [expr {[ord::dbu_to_microns [[[$block findInst $partition] getBBox] xMax]] + $channel}]
}
