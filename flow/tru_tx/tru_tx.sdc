set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# MODE
# Scan enable and test mode are static within each sign-off mode, so each is
# held by case analysis. The flow leaves both free, so that placement and
# repair see the shift paths and their hold too.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeregfile Liberty has a typical corner only, so the register files take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ENVIRONMENT
# Abstract views are written with SDC_DRIVING_CELL empty, because a driving cell
# on the clock port would be counted into every arc of the view.
set driver BUFx2_ASAP7_75t_R
if {[info exists ::env(SDC_DRIVING_CELL)]} {
  set driver $::env(SDC_DRIVING_CELL)
}
if {$driver ne ""} {
  set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 150 [current_design]

# PORT BUDGETS
# The fabric inbound and link transmit pins of the top stand right over and
# under T, across a 16 um band. Those ports get the top's budgets (470 ps at
# fab_*, 380 ps at lp_* and pl_trdy) plus 30 ps for the top's port buffer and
# that wire at SS. Every other port is registered at T's edge and meets a
# register of the top in a band or the channel beside it, at most a partition
# width away. The top's part there is a clock-to-output of about 60 ps at SS,
# up to 120 um of buffered wire at about 0.7 ps/um, and the derates, about
# 160 ps in all, and T's part is an input buffer and a setup, or a
# clock-to-output and an output buffer. Half of the period to each side,
# 470 ps, covers both with room. pl_trdy is the one input used unregistered:
# it moves the output FIFO's head, with 505 ps left inside T.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set fabric_inputs [get_ports {fab_req_valid fab_req_hdr* fab_srsp_valid fab_srsp_hdr*}]
set fabric_outputs [get_ports {fab_req_credit* fab_srsp_credit}]
set link_inputs [get_ports pl_trdy]
set link_outputs [get_ports {lp_valid lp_data*}]
set data_inputs [get_ports {link_active cfg_* credit_* completion_* tag_return* order_credit snoop_credit_* rst_n scan_in*}]
set data_outputs [get_ports {notice_* error_* scan_out*}]
set test_inputs [get_ports {scan_en test_mode}]

if {$mode eq "shift"} {
  set fabric_budget 3000
  set link_budget 3000
  set budget 3000
} else {
  set fabric_budget 500
  set link_budget 410
  set budget 470
}
set_input_delay {*}$outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# The top aligns T's clock pin with its own registers at SS. At FF the pin is
# then only about 67 ps ahead of the top's mean, against about 138 ps of T's
# own tree, so an input straight from a top pin needs about 70 ps more delay
# than its budget says. The top adds it in its band, except on pl_trdy, whose
# path at the top has too little setup room (57 ps at SS), so T delays pl_trdy
# by 40 ps of it itself.
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min -40 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan enable and test mode are constant in both modes; their delays only keep them constrained.
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
