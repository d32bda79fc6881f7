# THE ROUTER'S CHECK OF A ROUTED DEF (the top's B, eco/clock_keepout.tcl)
# A session of its own: it reads the libraries' LEFs and CHECK_DEF, in which
# every net is a net with its wire (the held clock nets given back theirs),
# and writes the markers of the router's own checker (drt::check_drc, on the
# whole block) to CHECK_REPORT, in the format of the router's marker report.
# Read in the session that routed with the clock nets held, the check would
# judge the clock wiring as the router did, as special wiring, and that
# router ended with no marker where sign-off found corner spacing and
# end-of-line markers between its new signal wires and the held clock wires.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set_thread_count $::env(NUM_CORES)
file delete -force $::env(CHECK_REPORT)
set started [clock seconds]
drt::check_drc -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
  error "ECO route check: the router's check wrote no report $::env(CHECK_REPORT)"
}
puts "ECO route check: ended after [expr {[clock seconds] - $started}] s, report $::env(CHECK_REPORT)"
