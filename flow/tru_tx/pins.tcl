# NORTH EDGE
# The fabric inbound pins of the top stand over T. Notices, returned tags,
# order queue credits and snoop credits come and go in the north band.
set_io_pin_constraint -region top:* -pin_names [get_ports {fab_req_* fab_srsp_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {notice_* tag_return* order_credit snoop_credit_*}]

# SOUTH EDGE
# The link transmit pins of the top lie under T, next to the output FIFO.
# Remote credits and writeback completions come from the receive register in
# the south band.
set_io_pin_constraint -region bottom:* -pin_names [get_ports {lp_* pl_trdy}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {credit_* completion_*}]

# EAST EDGE
# Configuration copies, error pulses, clock, reset and test pins reach T
# through the channel to R0.
set_io_pin_constraint -region right:* -pin_names [get_ports {link_active cfg_* error_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {clk_core rst_n scan_en test_mode scan_in* scan_out*}]
