# AFTER REPAIR AT GLOBAL ROUTING
# Setup repair sizes up loads after repair_design, which left 59 pins over the
# limit at global routing (a BUFx5 driving 56 inputs at 208 ps), so
# repair_design runs again, inside the limits: the detailed routes of
# 901e38a took pins that had been left under 150 ps to up to 177 ps
# (place17714/A from 150.1 ps). Its buffers cost setup and hold, so timing is
# repaired once more after it, and the guides are written anew. At 40% inside
# the limits it inserted 5,020 buffers, and with no repair after it setup
# fell from -20.8 to -39.4 ps and hold at FF to -11.9 ps (f8f90d8).
#
# The margin is 40% (90 ps): stepping B, an ECO on this database that may
# touch 3% of its instances, lowers the limit to 100 ps, and at 30% the
# extracted routes of 52deaf8 left 1,988 input pins on 1,067 nets over
# 100 ps at SS (1,988 against about 950 instances that B may touch), of which
# driver swaps to SLVT mended only half (491 nets stayed over).
repair_design -slew_margin 40 -cap_margin 30 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing

# HOLD FROM CLK_CFG TO CLK_CORE
# The tree's repair works to 65 ps of hold uncertainty on these paths
# (cts_repair.tcl). The routed clock trunk of 52deaf8 made clk_core's
# registers 32.1 ps later at FF than the global route estimate (mean latency
# 377.9 ps at global routing, 410.0 ps on the extracted routes) while the
# delay chain of clk_cfg kept its delay, and 12 of the 45 endpoints missed
# hold by up to 11.0 ps in sign-off. Here repair works to 90 ps: the tree's
# 65 ps, which holds the allowed skew between the clocks, that miss, stepping
# B's 5 ps more uncertainty and 9 ps to spare. At 65 ps, set before the skew
# was allowed, two of these paths missed hold by 0.7 ps at FF in the sign-off
# of c9445b8. They have 267.8 ps of setup slack at SS there.
set_clock_uncertainty -hold 90 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
repair_timing_helper

# HOLD AT 25 PS
# The repair above may not take setup under its 40 ps margin, so in the build
# of df71d20 it left pl_trdy into u_tx at +2.1 ps of hold at FF (RSZ-0064),
# with 57 ps of setup, and sign-off read that path at -9.6 ps on the routed
# top: the routed trunk moves u_tx's clock against the registers' mean, from
# which the port budgets count. Hold is repaired again to 25 ps, that loss
# with stepping B's 5 ps more uncertainty and 4 ps to spare, down to 20 ps of
# setup, the tree's own margin. Between the clocks the tree's 65 ps of
# uncertainty comes back, so that these paths are repaired to the same 90 ps.
set_clock_uncertainty -hold 65 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
repair_timing -hold -hold_margin 25 -setup_margin 20 -verbose

# SLEW AFTER TIMING REPAIR
# Timing repair resizes and buffers after repair_design. In the build of
# df71d20 it left net18073 (a BUFx3 driving 81 um) at 117 ps here, over the
# 90 ps target, and its routed wire took the load pin to 152.9 ps.
repair_design -slew_margin 40 -cap_margin 30 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide
