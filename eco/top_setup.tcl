# SETUP BY FLAVOR ON THE TOP'S ROUTED B
# Runs in the level's ORFS environment for B, after the ECO's passes, on B's
# database with the parasitics extracted from it, and writes B's database,
# DEF, netlist and SPEF again.
#
# The top has about 9 ps of setup to spare at A's sign-off, and a touched
# net's new route, or the router's reroute of every signal net after
# DRT-1231, can take more (routing every net again cost tru_bank's worst path
# 58 ps in a trial). Paths under the margin get faster cells by flavor only
# (flow/common/vt_swap.tcl), which keeps every outline and pin, so no wire
# changes and the timing read here on the extracted routes stays exact. No
# swap may take hold under 3 ps where it was above.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# OPEN NETS
# A net whose extracted parasitics reach only some of its pins is open: the
# first pass at 7b5b832 left two clock trunk nets so, without a message of
# the router, and report_parasitic_annotation named both. Any such net stops
# the ECO here, as does a report without its count.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "ECO setup: report_parasitic_annotation printed no count of partially unannotated drivers"
}
if {$partial > 0} {
  error "ECO setup: $partial drivers have parasitics on part of their net (open nets):\n$annotation"
}
puts "ECO setup: no driver with parasitics on part of its net"

set setup_margin 5.0
proc figures {label} {
  puts [format "ECO setup %s: setup WNS %.1f ps at slow; hold WNS %.1f ps at slow, %.1f ps at fast; %d pins over the transition limit" \
    $label [vt_swap::worst max slow] [vt_swap::worst min slow] [vt_swap::worst min fast] [sta::max_slew_violation_count]]
}
figures before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set faster [vt_swap::repair_setup $block slow $setup_margin $::env(CORNERS) 3.0]
figures after

# Every change is a change of flavor of one cell, and none moved.
set changed 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$before ne $now} {
    if {[lindex [vt_swap::flavor $before] 0] ne [lindex [vt_swap::flavor $now] 0]} {
      error "ECO setup: [$inst getName] changed from $before to $now, not a flavor"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "ECO setup: the instance count changed"
}
puts "ECO setup by flavor: $changed cells made faster"
if {$changed == 0} {
  exit
}

write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
