# ROUTING AT THE TOP (ECO_FULL_ROUTE)
# eco.tcl calls full_route_parasitics ahead of repair and route_signal_nets
# after legalization. On 7725abc's top, global_route -start_incremental on the
# database just read, with no global route in the session, left
# -end_incremental running on one thread for over 40 minutes with the
# platform's layer adjustments and over 10 with the top's own, and it had not
# ended when it was stopped. The top's own flow runs -end_incremental after
# repair in 6 seconds, after a full global route of 88 seconds in the same
# session. So a full global route with the top's settings (FASTROUTE_TCL,
# GLOBAL_ROUTE_ARGS) comes first here. It changes guides only, no wire and no
# parasitic, so the figures printed after it must equal the ones before.
# Sourced by eco.tcl, whose procedures and variables these use.
proc full_route_parasitics {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  timing_figures "after a full global route"
  global_route -start_incremental
}

# The touched nets and their neighbours, as in the partitions (eco/procs.tcl).
proc route_signal_nets {block} {
  route_touched $block $::touched
}
