# SETUP AND HOLD ECO ON THE ROUTED TOP
# Not run by the flow at present: on the rebuild its first pass left two
# clock trunk nets open (clock_trunk_4_net, clock_tap_u_bank0_5_net, found by
# sign-off's parasitics check) and setup at -161.3 ps against -49.3 ps before
# it (runs/route_tru_top.rst). It is kept for the next attempt, which has to
# keep the router off the clock trunk and the ECO's long nets on the layers
# that repair assumed; it ran in the final stage after the fill step and
# flow/common/extract.tcl, as described below.
# Runs in the final stage between the fill step and the report: reads
# 6_1_fill.odb and the parasitics that flow/common/extract.tcl extracted from
# it in a session of its own, repairs what the routes still break, legalizes
# only new and resized cells, routes again only their nets and their
# neighbours' (eco/procs.tcl), fills and writes 6_1_fill.odb in place.
# It runs twice (ECO_PASS 1 and 2), each time on a fresh extraction of
# 6_1_fill.odb made in a session of its own: the first pass estimates the
# nets that it makes from placement, and the second repairs what their routes
# still break, or exits at once where nothing breaks. The database before each
# pass is kept as 6_1_fill_pre_eco.odb and 6_1_fill_pass1.odb.
# On global route parasitics the rebuild missed setup by 191.7 ps after
# repair (u_receive beat nets sent round the strip), which repair before
# detailed routing could not mend; here repair sees the routes themselves.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/procs.tcl
set results $::env(RESULTS_DIR)
set pass $::env(ECO_PASS)
if {$pass ni {1 2}} {
  error "route ECO: ECO_PASS is $pass; it must be 1 or 2"
}
set ::eco_label [expr {$pass == 1 ? "Route ECO" : "Route ECO second pass"}]
file copy -force $results/6_1_fill.odb $results/[expr {$pass == 1 ? "6_1_fill_pre_eco" : "6_1_fill_pass1"}].odb

# ROUTER STOPS
# On DRT-1231 the router runs again after the wires near the named pins are
# destroyed (eco/router_retry.tcl); route_touched's own fallback follows only
# after four runs.
source $::env(PROJECT_DIR)/eco/router_retry.tcl
rename detailed_route eco_detailed_route
proc detailed_route {args} {
  route_with_retry eco_detailed_route $::eco_label {*}$args
}

read_db $results/6_1_fill.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# The port budgets count from the registers' mean arrival, so the SDC is read
# with the routes' parasitics in place, in the flow's mode (scan enable and
# test mode free), and the parasitics are read again after it.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
  }
}
read_parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
# Nets that repair makes or changes are estimated from placement (else the
# resizer falls back to wire load models, EST-0027); every other net keeps its
# extracted parasitics, read again after the estimate.
# In the second pass, on the first pass's database, repair_design then stopped
# with EST-0104 (inconsistent parasitics state), so that pass keeps the
# extracted parasitics alone, as stepping B's second pass does.
if {$pass == 1} {
  estimate_parasitics -placement
  read_parasitics
}

proc timing_figures {when} {
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      # A path end lives only until the next search, so its slack is read at once.
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      if {$path_end eq ""} {
        error "route ECO: no timed $delay path at $corner"
      }
      lappend slacks [get_property $path_end slack]
    }
    puts [format "%s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::eco_label $when $corner {*}$slacks]
  }
  puts [format "%s %s: %d pins over the transition limit, %d over capacitance" \
    $::eco_label $when [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_tns -digits 1
}
timing_figures before
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1

# Where the routes break nothing, the database is left as the fill step wrote it.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    if {[get_property $path_end slack] < 0} {
      incr misses
    }
  }
}
if {$misses == 0} {
  puts "$::eco_label: the routes meet setup, hold, slew and capacitance; nothing to repair"
  exit
}

# REPAIR
# Electrical misses first, then setup with the flow's margin, then hold with
# the flow's margin, which setup repair may have cut. Clock nets are left
# alone. The HB delay cells are freed for hold, as after the tree.
set start [cell_state $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
if {[catch {legalize $block $start} message]} {
  # Where new cells find no room between locked neighbours, the neighbours
  # move too; touched_cells then counts them as moved and their nets are
  # routed again.
  puts "$::eco_label: legalization with unchanged cells locked failed ($message); legalized again with them free"
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement -verbose
}
set touched [touched_cells $block $start "route pass $pass, touched"]
if {[llength $touched]} {
  route_touched $block $touched
} else {
  global_route -end_incremental
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
puts "$::eco_label: 6_1_fill.odb written"
