# NOT RUN BY THE BUILD. The top's B ran this up to the build of 3503b66
# (passes two and three); the ECO's routing now keeps the clock nets held and
# mends the markers against them in the held session (eco/clock_keepout.tcl).
# It stays in the tree as the script of that build's layout.
# ROUTING WITH THE CLOCK NETS RELEASED (the top's B, eco/full_route.tcl)
# A session of its own, started by route_signal_nets after the held route
# (eco/held_route.tcl): it reads the held route's result with the clock nets
# given back their wires (RELEASE_DEF) and the guides of the database before
# the router (HELD_GUIDES), and runs the router once more over the whole
# block with every net free, so that it finds and mends the markers between
# new signal wires and clock wires that it could not see while those were
# held (at d8fdfb5, 29 corner spacing and end-of-line markers found only by
# B's sign-off). Its repair (route_repair) leaves the clock nets' wires in
# place: routed afresh, trunk nets kept markers that no pass cleared
# (7b5b832).
# With the clock nets free, the router has twice left trunk nets open without
# a marker or a message (7725abc, 7b5b832). So every clock net is counted by
# its connected parts (eco/net_parts.tcl) before the router, where each must
# be whole, and after it; only if every one is then whole is the result
# written over the held route's (HELD_OUT). Otherwise the held route's result
# stands and this session says why.
source $::env(PROJECT_DIR)/eco/procs.tcl
source $::env(PROJECT_DIR)/eco/full_route.tcl
source $::env(PROJECT_DIR)/eco/net_parts.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RELEASE_DEF)
read_guides $::env(HELD_GUIDES)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc release {block} {
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend clock_nets $net
    }
  }
  if {![llength $clock_nets]} {
    error "ECO release routing: no clock net in $::env(RELEASE_DEF)"
  }
  set open [net_parts::open_nets $clock_nets]
  if {[llength $open]} {
    puts "ECO release routing: [expr {[llength $open] / 2}] clock nets open before the router (net, parts: $open); the held route's result stands"
    return
  }
  puts "ECO release routing: [llength $clock_nets] clock nets whole before the router"
  set report $::env(REPORTS_DIR)/eco_release_drc.rpt
  route_with_retry detailed_route "ECO routing, clock nets released" -output_drc $report \
    -droute_end_iter $::eco_route_passes -drc_report_iter_step 5 -verbose 1
  route_repair $block $report 1
  set open [net_parts::open_nets $clock_nets]
  if {[llength $open]} {
    puts "ECO release routing: [expr {[llength $open] / 2}] clock nets open after the router (net, parts: $open); the held route's result stands"
    return
  }
  puts "ECO release routing: [llength $clock_nets] clock nets whole after the router"
  write_def $::env(HELD_OUT)
  puts "ECO release routing: written $::env(HELD_OUT)"
}
release $block
