# ONE KEEP-OUT ROUND'S ROUTE (the top's B, eco/clock_keepout.tcl)
# A session of its own: it reads the libraries' LEFs and KEEPOUT_DEF, which
# the held session wrote with its clock nets held as special wiring, the
# signal nets of the markers without wires and the keep-out obstructions in
# place, and the guides of HELD_GUIDES; routes the nets without wires,
# repairs its own markers (route_repair), removes the obstructions and writes
# KEEPOUT_OUT, whose wires the held session splices back. The router reads
# obstructions only when it first reads the block in a session: on the
# platform's gcd example, nets routed again in the session whose router had
# already run kept shapes inside obstructions made after that run, and in a
# fresh session they kept none (runs/keepout_trial, obstruction.tcl and
# obstruction_second.tcl).
source $::env(PROJECT_DIR)/eco/procs.tcl
source $::env(PROJECT_DIR)/eco/full_route.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(KEEPOUT_DEF)
read_guides $::env(HELD_GUIDES)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set obstructions [$block getObstructions]
puts "ECO keep-out route: [llength $obstructions] obstructions in $::env(KEEPOUT_DEF)"
set report $::env(KEEPOUT_REPORT)
set failed [catch {route_with_retry detailed_route "ECO keep-out route" -output_drc $report \
  -droute_end_iter $::eco_route_passes -verbose 1} message]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
# Where the router cannot route round the obstructions (a pin left without
# access, say), it routes once more in this session, whose router then no
# longer sees them, and the markers are left to the next check.
if {$failed} {
  puts "ECO keep-out route: the router stopped ($message); routed again without the obstructions"
  route_with_retry detailed_route "ECO keep-out route, no obstructions" -output_drc $report \
    -droute_end_iter $::eco_route_passes -verbose 1
}
route_repair $block $report
write_def $::env(KEEPOUT_OUT)
puts "ECO keep-out route: written $::env(KEEPOUT_OUT)"
