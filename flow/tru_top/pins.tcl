set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [$inst getName] {
    u_tx {set transmit [$inst getBBox]}
    u_bank1 {set bank1 [$inst getBBox]}
    u_bank2 {set bank2 [$inst getBBox]}
    u_bank3 {set bank3 [$inst getBBox]}
  }
}
set transmit_span "[ord::dbu_to_microns [$transmit xMin]]-[ord::dbu_to_microns [$transmit xMax]]"

# The centre is the channel between R1 and R2; receive and release pins spread
# 60 um to each side of it, so that no bank is much over 190 um away.
set centre [expr {([ord::dbu_to_microns [$bank1 xMax]] + [ord::dbu_to_microns [$bank2 xMin]]) / 2.0}]
set centre_span "[expr {$centre - 60.0}]-[expr {$centre + 60.0}]"

# The fab_rdata pins stand over the centre stage of the release mux tree and no
# wider, so that the buses from the two sides of the tree do not overlap in the
# north band. The fab_out pins stand over the east end of R3, beside the snoop
# queue (release_tree.tcl), where the north band carries no release bus.
set rdata_span "[expr {$centre - 15.0}]-[expr {$centre + 15.0}]"
set snoop_span "[expr {[ord::dbu_to_microns [$bank3 xMax]] - 30.0}]-[expr {[ord::dbu_to_microns [$bank3 xMax]] - 5.0}]"

# NORTH EDGE
# Fabric inbound over T, read data at the centre and snoops over R3, all facing the mesh.
set_io_pin_constraint -region top:$transmit_span -pin_names [get_ports {fab_req_* fab_srsp_*}]
set_io_pin_constraint -region top:$rdata_span -pin_names [get_ports fab_rdata*]
set_io_pin_constraint -region top:$snoop_span -pin_names [get_ports fab_out_*]

# SOUTH EDGE
# Link transmit under T, link receive and link state at the centre, facing the adapter.
set_io_pin_constraint -region bottom:$transmit_span -pin_names [get_ports {lp_valid lp_data* pl_trdy}]
set_io_pin_constraint -region bottom:$centre_span -pin_names [get_ports {pl_valid pl_beat pl_tag* pl_half pl_crd_* pl_wbc_* lp_state_req* pl_state_sts*}]

# Left to the pin placer, the 256 data pins gathered in 27 um at the west end
# of their span, and the receive registers and the south band there with them.
# Each byte of 32 data bits gets an equal slice of the span, in bit order.
set slice [expr {120.0 / 8}]
for {set part 0} {$part < 8} {incr part} {
  set left [expr {$centre - 60.0 + $part * $slice}]
  set names {}
  for {set bit [expr {$part * 32}]} {$bit < ($part + 1) * 32} {incr bit} {
    lappend names "pl_data\[$bit\]"
  }
  set_io_pin_constraint -region bottom:$left-[expr {$left + $slice}] -pin_names [get_ports $names]
}

# WEST EDGE
set_io_pin_constraint -region left:* -pin_names [get_ports {axi_* clk_core clk_cfg rst_core_n rst_cfg_n scan_en test_mode scan_in* scan_out*}]
