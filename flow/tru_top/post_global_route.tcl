# AFTER REPAIR AT GLOBAL ROUTING
# Setup repair sizes up loads after repair_design, which left 59 pins over the
# limit at global routing (a BUFx5 driving 56 inputs at 208 ps), so
# repair_design runs again, 30% inside the limits: the detailed routes of
# 901e38a took pins that had been left under 150 ps to up to 177 ps
# (place17714/A from 150.1 ps). Its buffers cost setup and hold, so timing is
# repaired once more after it, and the guides are written anew. At 40% inside
# the limits it inserted 5,020 buffers, and with no repair after it setup
# fell from -20.8 to -39.4 ps and hold at FF to -11.9 ps (f8f90d8).
repair_design -slew_margin 30 -cap_margin 30 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide
