# ROUTING WITH THE CLOCK WIRING HELD (the top's B, eco/full_route.tcl)
# A session of its own, started by route_signal_nets: it reads the libraries'
# LEFs, the ECO's database before the router as DEF (HELD_DEF) and its guides
# (HELD_GUIDES), makes every clock net that has wires a special net whose
# shapes are its wire's, so that the router sees them as fixed wiring and
# cannot rip them up, routes the nets without wires and repairs its markers
# (route_repair), mends the markers that its own check then finds against
# the held clock wiring (keepout_repair, eco/clock_keepout.tcl), and writes
# the result as DEF (HELD_OUT), which route_signal_nets splices into the
# ECO's database.
# Read from the database instead of the DEF, the same holding routed clean and
# then crashed the session (signal 11) in the router's post-processing, before
# any result was written (runs/clock_hold_trial.rst). With the router free to
# rip the clock nets, the top's B left two trunk nets open without a message,
# and routing them again left markers on the trunk (runs/eco_tru_top.rst).
source $::env(PROJECT_DIR)/eco/procs.tcl
source $::env(PROJECT_DIR)/eco/full_route.tcl
source $::env(PROJECT_DIR)/eco/clock_keepout.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# HELD NETS
# Each clock net with a wire: its wire's shapes become special wiring, its
# guides go (with a clock net's guides left, the router stopped
# with DRT-0218, "Guide is not connected to design"), its wire is destroyed
# and the net is made special (hold_clock_nets, eco/clock_keepout.tcl).
lassign [hold_clock_nets $block] held shapes
if {![llength $held]} {
  error "ECO held routing: no clock net with wires in $::env(HELD_DEF)"
}
puts "ECO held routing: [llength $held] clock nets held as special wiring ($shapes shapes)"

set report $::env(REPORTS_DIR)/eco_route_drc.rpt
route_with_retry detailed_route "ECO routing" -output_drc $report \
  -droute_end_iter $::eco_route_passes -drc_report_iter_step 5 -verbose 1
route_repair $block $report

write_def $::env(HELD_OUT)
puts "ECO held routing: written $::env(HELD_OUT) (clock nets held)"

# The markers that the router does not see against the held clock wiring are
# found by its own check with every net a net, and mended with the clock nets
# still held (eco/clock_keepout.tcl); HELD_OUT is then written again.
keepout_repair $block held
