# NORTH EDGE
# Notices and release commands come from the north band, where the released
# beats, offers, completions and snoop holds also go.
set_io_pin_constraint -region top:* -pin_names [get_ports {notice_* release_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {rdata* offer_* done_* snoop_hold drop_*}]

# SOUTH EDGE
# Beats and snoop searches come from the receive broadcast in the south band.
# Clock, reset and test pins join them there, under the central column.
set_io_pin_constraint -region bottom:* -pin_names [get_ports {beat_* search_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk_core rst_n scan_en test_mode scan_in* scan_out*}]
