# NORTH EDGE
# Notices and release commands come from the north band, where the released
# beats, offers, completions and snoop holds also go.
set_io_pin_constraint -region top:* -pin_names [get_ports {notice_* release_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {rdata* offer_* done_* snoop_hold drop_*}]

# CLOCK PIN
# The top's clock trunk runs along the north band and taps each partition from
# there, so clk_core stands on the north edge above the middle of the central
# logic column, between the two line SRAMs.
set block [ord::get_db_block]
set die [$block getDieArea]
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lines [$inst getBBox]
  }
}
lassign $lines first second
set column_left [expr {min([$first xMax], [$second xMax])}]
set column_right [expr {max([$first xMin], [$second xMin])}]
set clock_x [ord::dbu_to_microns [expr {($column_left + $column_right) / 2}]]
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) \
  -location [list $clock_x [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

# SOUTH EDGE
# Beats and snoop searches come from the receive broadcast in the south band.
# Reset and test pins join them there, under the central column.
set_io_pin_constraint -region bottom:* -pin_names [get_ports {beat_* search_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]
