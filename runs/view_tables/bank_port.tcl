# Probe (not run by the build), as an ORFS RUN_SCRIPT on tru_bank's routed
# database at CORNERS=slow with SDC_DRIVING_CELL empty: the derated margin of
# the worst setup path from search_partial[9] (falling) at data and clock pin
# transitions, as abstract.tcl's check_margins measures it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
foreach {td tc} {0 0 100 20 150 20 108.7 18.9} {
  set_input_transition $tc [get_ports clk_core]
  set_input_transition $td [get_ports search_partial[9]]
  foreach pe [find_timing_paths -fall_from [get_ports search_partial[9]] -path_delay max \
      -group_path_count 10 -endpoint_path_count 1] {
    set start [get_property [lindex [get_property $pe points] 0] arrival]
    set inside [expr {[sta::time_sta_ui [$pe data_arrival_time]] - $start}]
    set capture [sta::time_sta_ui [expr {[$pe target_clk_delay] + [$pe margin]}]]
    puts "td $td tc $tc inside $inside capture $capture margin [expr {$inside - $capture}]"
  }
}
