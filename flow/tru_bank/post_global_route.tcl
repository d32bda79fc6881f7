# AFTER REPAIR AT GLOBAL ROUTING
# repair_design runs again 40% inside the transition limit (90 ps). Detailed
# routes raise slews over their global route estimate: the routes of c9445b8
# took the net of notice_partial_q[9], a flop's QN driving 64 tag registers
# and its buffers, from under 150 ps at global routing to 160.3 ps at SS in
# sign-off. Stepping B, an ECO on this database that may touch 3% of its
# instances, lowers the limit to 100 ps, and at 20% (120 ps) B found 499 pins
# over 100 ps on c9445b8 and touched 3.41% of the instances to mend them. Its
# buffers cost setup and hold, so timing is repaired once more after it, and
# the guides are written anew, since the flow wrote them before this hook.
repair_design -slew_margin 40 -cap_margin 30 -verbose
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
