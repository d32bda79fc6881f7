# Trial for runs/clock_hold_trial.rst: a router run of one pass on the
# trial's database, whose connectivity check stops with DRT-0206 and names
# each net that leaves a pin unreached.
# usage: TRIAL_DB=routed.odb TRIAL_OUT=dir openroad -no_splash -exit -threads 12 check_opens.tcl
read_db $::env(TRIAL_DB)
if {[catch {detailed_route -output_drc $::env(TRIAL_OUT)/check_drc.rpt -droute_end_iter 1 -verbose 1} message]} {
  puts "TRIAL check: router stopped: $message"
} else {
  puts "TRIAL check: router ended without a connectivity error"
}
