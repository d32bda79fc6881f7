# Runs in the level's ORFS environment with FLOW_VARIANT=b, so RESULTS_DIR is
# B's results folder, and SDC_FILE is B's SDC. In the first pass ECO_START is
# A's routed database and ECO_SPEF_DIR holds the parasitics that A's sign-off
# extracted; in the second, ECO_START is the first pass's database and
# ECO_SPEF its extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]

set pass $::env(ECO_PASS)

# START DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# The port delays count from the registers' mean arrival, so the SDC is read
# with A's parasitics in place, and these are read again after it, since its
# set_load is timed wrongly until then.
proc read_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    if {$corner in $::env(CORNERS)} {
      if {[info exists ::env(ECO_SPEF)]} {
        read_spef -corner $corner $::env(ECO_SPEF)
      } else {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
      }
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# FIGURES
# Worst setup and hold slack at each corner, and the pins over the SDC's
# transition limit.
proc timing_figures {label} {
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "ECO %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $hold]
  }
  puts [format "ECO %s: %d pins over the transition limit, %d over capacitance" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_figures before

# START STATE
# Cell state, legalization, the count of touched cells and incremental routing
# are the procedures of eco/procs.tcl.
source [file join [file dirname [info script]] procs.tcl]
set fill_masters [find_physical_only_masters]
set start [cell_state $block]

# SECOND PASS
# Routed in full after DRT-1231, tru_tx's B left 5 pins at up to 116 ps and
# one hold miss of 2.4 ps in sign-off. So the first pass's routes are
# extracted, and where they still break B's limits, slew and hold are
# repaired once more and only what the second pass touches is routed again.
# tru_bank's database written after an extraction in the same session failed
# sign-off's routing rules by the thousand, where the same routes written
# before it had passed, so the second pass is a run of its own on the first
# pass's written database and parasitics. A later pass works as the second
# does on the routes before it, and any of them ends here once B's limits are
# met (at the top, setup too).
if {$pass >= 2} {
  set misses [sta::max_slew_violation_count]
  foreach corner $::env(CORNERS) {
    if {[get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack] < 0} {
      incr misses
    }
    if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)
        && [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack] < 0} {
      incr misses
    }
  }
  if {$misses == 0} {
    puts "ECO second pass: B's limits are met on the routes of the pass before, nothing to repair"
    exit
  }
}

# REPAIR
# Slew first, then hold at B's uncertainty, then setup, which the hold
# buffers may have cut. Clock buffers are left alone: the tree is frozen.
# At the top, drivers of nets over the slew target are first made faster by
# a change of flavor (flow/common/vt_swap.tcl, eco/vt_slew.tcl), which moves
# no cell and needs no route, wherever that alone brings the net under the
# target: A's top has far more nets between 90 and 150 ps than a partition.
# On the first pass only, with the extracted parasitics, where the timing of
# a swap is exact. ECO_VT_SLEW_TARGET is that target in ps (eco/eco.mk).
if {$pass == 1 && [info exists ::env(ECO_VT_SLEW_TARGET)]} {
  source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
  source $::env(PROJECT_DIR)/eco/vt_slew.tcl
  set faster [vt_swap::mend_slew $block $::env(ECO_VT_SLEW_TARGET) $::env(CORNERS) $hold_margin]
  puts "ECO slew by flavor: $faster drivers made faster"
  timing_figures "after the flavor changes"
}
remove_fillers
source $::env(FASTROUTE_TCL)
# Where every signal net is routed again (the top), eco/full_route.tcl
# replaces the incremental global route.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
if {$full_route} {
  source [file join [file dirname [info script]] full_route.tcl]
  full_route_parasitics
} else {
  global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $slew_margin -verbose

# The platform bars the HB delay cells with the weak *xp* cells; hold repair
# may use them, as A's did. Freed before repair_design in the first trial, they
# became 58 of its slew buffers.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
# Setup is recovered by sizing alone. The partitions do so in the first pass
# only. At the top every pass does, and a later pass also runs where setup
# alone is missed: the later passes of 3503b66's top, which repaired slew and
# hold without it, took setup at SS from -0.9 to -52.2 and -103.0 ps on their
# own extracted routes.
if {$pass == 1 || $full_route} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -verbose
}
legalize $block $start
set touched [touched_cells $block $start [expr {$pass == 1 ? "touched" : "second pass touched"}]]
if {$full_route} {
  if {[llength $touched]} {
    route_signal_nets $block
  }
} elseif {[llength $touched]} {
  route_touched $block $touched
} else {
  global_route -end_incremental
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# B'S VIEWS
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
file copy -force $::env(SDC_FILE) $results/6_final.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
timing_figures after
