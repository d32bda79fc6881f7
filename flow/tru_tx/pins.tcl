# NORTH EDGE
# The fabric inbound pins of the top stand over T. Notices, returned tags,
# order queue credits and snoop credits come and go in the north band.
set_io_pin_constraint -region top:* -pin_names [get_ports {fab_req_* fab_srsp_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {notice_* tag_return* order_credit snoop_credit_*}]

# CLOCK PIN
# The top's clock trunk runs along the north band and taps each partition from
# there, so clk_core stands on the north edge, above the middle of the flops as
# global placement without pins left them.
set block [ord::get_db_block]
set die [$block getDieArea]
set flop_x 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set flop_x [expr {$flop_x + ([$box xMin] + [$box xMax]) / 2.0}]
  incr flops
}
set clock_x [ord::dbu_to_microns [expr {round($flop_x / $flops)}]]
puts "Clock pin above the middle of $flops flops, x = $clock_x um"
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) \
  -location [list $clock_x [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

# SOUTH EDGE
# The link transmit pins of the top lie under T, next to the output FIFO.
# Remote credits and writeback completions come from the receive register in
# the south band.
set_io_pin_constraint -region bottom:* -pin_names [get_ports {lp_* pl_trdy}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {credit_* completion_*}]

# EAST EDGE
# Configuration copies, error pulses, reset and test pins reach T through the
# channel to R0.
set_io_pin_constraint -region right:* -pin_names [get_ports {link_active cfg_* error_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]
