# AFTER REPAIR AT GLOBAL ROUTING
# repair_design runs again 20% inside the transition limit (120 ps), since the
# detailed routes of c9445b8 took the net of notice_partial_q[9], a flop's QN
# driving 64 tag registers and its buffers, from under 150 ps at global
# routing to 160.3 ps at SS in sign-off (9 pins over). Its buffers cost setup
# and hold, so timing is repaired once more after it, and the guides are
# written anew, since the flow wrote them before this hook.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_timing.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# SIGN-OFF MODE AFTER REPAIR
# As in flow/common/signoff_mode.tcl, which the other partition runs here.
set_case_analysis 0 [get_ports {scan_en test_mode}]
