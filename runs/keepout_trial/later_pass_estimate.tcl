# Probe: a later pass of the top's ECO (eco.tcl with ECO_FULL_ROUTE) up to repair, on a written B
# database and its SPEF: does the placement estimate stop repair_design (EST-0104), and are the
# nets that repair makes annotated? Run on tru_bank's B after its first pass, limit 70 ps.


source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
proc read_parasitics {} { foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PROBE_SPEF) } }
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
read_parasitics
set_max_transition $::env(PROBE_LIMIT) [current_design]
puts "PROBE before: [sta::max_slew_violation_count] pins over"
remove_fillers
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement
read_parasitics
puts "PROBE after the estimate: [sta::max_slew_violation_count] pins over"
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -verbose
report_parasitic_annotation
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 3 -max_buffer_percent 2 -verbose
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -verbose
report_parasitic_annotation
puts "PROBE end: [sta::max_slew_violation_count] pins over"
