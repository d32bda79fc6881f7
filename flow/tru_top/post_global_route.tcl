# AFTER REPAIR AT GLOBAL ROUTING
# Setup repair sizes up loads after repair_design, which left 59 pins over the
# limit at global routing (a BUFx5 driving 56 inputs at 208 ps), so
# repair_design runs again, and the guides are written anew. It keeps 20%
# inside the limits, since the rebuild's detailed routes left 348 pins over
# 150 ps that repair had met on global route parasitics.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
