# FULL ROUTING OF THE SIGNAL NETS (ECO_FULL_ROUTE, the top)
# At the top, the incremental global route of the touched nets and their
# neighbours (7,462 nets on 7725abc's top) ran on one thread for over 40
# minutes with the platform's layer adjustments and over 10 with the top's
# own, and had not ended when it was stopped. So there the wires of every
# signal net are destroyed, global routing runs afresh with the settings of
# the top's own global route (FASTROUTE_TCL, GLOBAL_ROUTE_ARGS), and the
# router routes every signal net on its guides, as the routers of both
# partitions' B did after DRT-1231. Clock nets keep the tree's wiring.
# Sourced by eco.tcl, whose procedures and variables these use.

# Without an incremental global route, the nets that repair changes are
# estimated from placement; the extracted parasitics are then read again over
# the estimates of all other nets, so the figures printed here must equal the
# ones printed before.
proc full_route_parasitics {} {
  estimate_parasitics -placement
  read_parasitics
  timing_figures "before repair, extracted parasitics read again"
}

proc route_signal_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "ECO full routing: the wires of all $count signal nets destroyed"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
