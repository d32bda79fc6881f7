# AFTER REPAIR AT GLOBAL ROUTING
# Setup repair sizes up loads after repair_design, which left 59 pins over the
# limit at global routing (a BUFx5 driving 56 inputs at 208 ps), so
# repair_design runs again, and the guides are written anew. It keeps 40%
# inside the limits: the detailed routes of 901e38a took pins that this
# repair had left under 150 ps to up to 177 ps (place17714/A from 150.1 ps).
repair_design -slew_margin 40 -cap_margin 40 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
