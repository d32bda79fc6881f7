set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# clk_cfg is clk_core divided by two outside the block, with rising edges
# aligned, so the two are timed together as one synchronous pair. In shift mode
# both run at 100 MHz in phase.
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period 943
  set cfg_period 1886
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 5 [get_clocks {clk_core clk_cfg}]

# The chip may deliver each clk_cfg edge up to 25 ps before or after its
# clk_core edge at the pins. Paths between the two clocks add that skew to the
# uncertainty for setup and hold in both directions, so either sign is covered.
set clock_pair_skew 25
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -setup [expr {28 + $clock_pair_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {5 + $clock_pair_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# MODE
# Scan enable and test mode are static within each sign-off mode, so each is
# held by case analysis. The flow leaves both free, as the partitions' flow
# does, so that repair buffers the scan enable tree and sees the shift paths.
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

# ENVIRONMENT
# Views of this level are written with SDC_DRIVING_CELL empty, because a driving
# cell on the clock ports would be counted into every arc of the view.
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
# Delays count from the mean clock arrival at the registers. In functional mode
# the scan ports carry nothing, yet they run the length of the strip to every
# partition, so they take only 200 ps of the period outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

set link_inputs [get_ports {pl_*}]
set link_outputs [get_ports {lp_*}]
set fabric_inputs [get_ports {fab_req_valid fab_req_hdr* fab_srsp_valid fab_srsp_hdr* fab_out_credit fab_rdata_credit}]
set fabric_outputs [get_ports {fab_req_credit* fab_srsp_credit fab_out_valid fab_out_hdr* fab_rdata fab_rdata_valid fab_rdata_id* fab_rdata_half}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]

if {$mode eq "shift"} {
  set link_budget 3000
  set fabric_budget 3000
  set axi_budget 3000
  set scan_budget 3000
} else {
  set link_budget 380
  set fabric_budget 470
  set axi_budget 850
  set scan_budget 200
}
foreach {ports budget} [list $link_inputs $link_budget $fabric_inputs $fabric_budget $scan_inputs $scan_budget] {
  set_input_delay {*}$core_outside -max $budget $ports
  set_input_delay {*}$core_outside -min 0 $ports
}
foreach {ports budget} [list $link_outputs $link_budget $fabric_outputs $fabric_budget $scan_outputs $scan_budget] {
  set_output_delay {*}$core_outside -max $budget $ports
  set_output_delay {*}$core_outside -min 0 $ports
}
# In the flow, scan enable and test mode are free, and they change only
# between shift and capture, with the clocks at the shift mode's 100 MHz. Their
# paths get the shift mode's budget, so that repair builds their trees for slew
# and does not shorten them for a period they never see.
if {$mode eq "flow"} {
  set_max_delay 3000 -from [get_ports {scan_en test_mode}]
}

set_input_delay {*}$cfg_outside -max $axi_budget $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# RESETS
# Each reset is asserted asynchronously and deasserted through its two-flop
# synchronizer, so in functional mode its path to the synchronizer only needs a
# bound of one period of its clock, and no hold check. In shift mode test_mode
# routes the resets around the synchronizers, and they are timed as ports.
# The flow keeps the shift mode's removal checks, with which sign-off found
# rst_cfg_n 83.4 ps short at the clk_cfg synchronizer, so that hold repair
# delays the resets to the synchronizers.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
  set_input_delay {*}$cfg_outside -max $scan_budget [get_ports rst_cfg_n]
  set_input_delay {*}$cfg_outside -min 0 [get_ports rst_cfg_n]
} else {
  set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
  set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
  set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
  if {$mode eq "func"} {
    set_false_path -hold -from $reset_inputs
  }
}
