# CLOCK PORT BUFFER
# The tree's roots stand near the middle of their sinks, and the BUFx2 that
# the SDC puts on clk_core drives more than 150 ps of slew at SS over that
# wire. A buffer at the pin takes the wire instead.
set block [ord::get_db_block]
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net clk_core -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_port -net_name clk_core_tree

# SCAN PORT BUFFERS
# Ports are buffered in global placement, before the chains are stitched, so
# the scan ports get their buffers here.
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$port getName]]} {
    set box [$port getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$port getNet] getName] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name [string map {[ _ ] {}} [$port getName]]_buffer
  }
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only
# now that the tree is built, so the level's SDC is read again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars the HB delay cells with the weak *xp* cells. Hold repair
# may use them: one HB4xp67 stands for two or three BUFx2 here, which halved
# the hold cells of tru_bank at a 15 ps margin.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
