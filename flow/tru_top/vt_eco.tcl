# THRESHOLD VOLTAGE ECO ON THE ROUTED TOP
# Runs in the final stage on 6_1_fill.odb, after flow/tru_top/net_names.tcl,
# with the parasitics that flow/common/extract.tcl extracted from that
# database in a session of its own, and writes 6_1_fill.odb in place (the
# database before it is kept as 6_1_fill_pre_vt.odb).
#
# Why: the extracted routes of 52deaf8 raised 11 input pins over the 150 ps
# transition limit (up to 171.5 ps) that global routing had left under it,
# and left the flow's setup at -14.5 ps; an ECO that resizes or buffers must
# route again, and on this top a reroute once left clock trunk nets open
# (flow/tru_top/route_eco.tcl). A change of flavor (R, L, SL) keeps every
# cell's outline and pins, so no wire changes and the timing read here on the
# extracted routes stays exact (flow/common/vt_swap.tcl). A trial on 52deaf8's
# final database that made the drivers of the 1,067 nets with inputs over
# 100 ps faster left 491 of them over 100 ps and took the flow's setup from
# -14.5 to -2.7 ps.
#
# Timing is read as sign-off reads it (functional mode, the flow-only hold
# uncertainty between the clocks taken off before the SDC is read), at the
# slow corner for setup and slew and at the slow and fast corners for hold.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
set results $::env(RESULTS_DIR)
file copy -force $results/6_1_fill.odb $results/6_1_fill_pre_vt.odb
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
  }
}
read_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      unset_clock_uncertainty -from $from -to $to -hold
    }
  }
}
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# SETTINGS
# Slew to 140 ps, inside the 150 ps limit by what the flow and sign-off were
# seen to differ on one pin. Setup to 20 ps at SS: the flow read the scan
# input paths into u_bank3 14.9 ps worse than sign-off did on 52deaf8, and the
# path from u_bank3's scan_out[0] to the scan_out[16] pin, which it read at
# 10 ps or more, missed by 1.6 ps in the sign-off of c9445b8.
# Hold to 8 ps at SS and FF: stepping B adds 5 ps of uncertainty. No swap
# may take hold under 3 ps, or setup under 0, where they were above.
set slew_target 140.0
set setup_margin 20.0
set hold_margin 8.0
set hold_floor 3.0
set setup_floor 0.0

proc figures {label} {
  set block [ord::get_db_block]
  puts [format "VT ECO %s: setup WNS %.1f ps at slow; hold WNS %.1f ps at slow, %.1f ps at fast; %d pins over the transition limit; flavors %s" \
    $label [vt_swap::worst max slow] [vt_swap::worst min slow] [vt_swap::worst min fast] \
    [sta::max_slew_violation_count] [vt_swap::flavor_counts $block]]
}
figures before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set slew [vt_swap::repair_slew $block $slew_target {slow fast} $hold_floor]
set setup [vt_swap::repair_setup $block slow $setup_margin {slow fast} $hold_floor]
set hold [vt_swap::repair_hold $block {fast slow} $hold_margin slow $setup_floor]
figures after

# Every change is a change of flavor of one cell, and none moved.
set changed 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$before ne $now} {
    if {[lindex [vt_swap::flavor $before] 0] ne [lindex [vt_swap::flavor $now] 0]} {
      error "VT ECO: [$inst getName] changed from $before to $now, not a flavor"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "VT ECO: the instance count changed"
}
puts "VT ECO: $changed cells changed flavor ($slew for slew, $setup for setup, $hold for hold)"
write_db $results/6_1_fill.odb
