# SLEW AND SETUP BY FLAVOR ON A ROUTED B
# Runs in the level's ORFS environment for B, after the ECO's passes, on B's
# database with the parasitics extracted from it, and writes B's database,
# DEF, netlist and SPEF again. Only flavors change, which keeps every outline
# and pin, so no wire changes and the timing read here on the extracted
# routes stays exact (flow/common/vt_swap.tcl). No swap may take hold under
# 3 ps where it was above.
#
# Slew (ECO_FINISH_SLEW, a target in ps): the ECO's repair_design times its
# new nets without wires (EST-0027), and tru_tx's second pass at df71d20 left
# 13 scan enable pins of one net (a BUFx10 in LVT driving 36 loads) at up to
# 105.2 ps in sign-off. A net's driver is made faster only where that brings
# every load of the net under the target (eco/vt_slew.tcl).
#
# Slew to the limit (ECO_FINISH_SLEW_LIMIT, ps, the top): a net that no
# faster driver brings under the target is tried again against B's limit
# itself. In the top's B on the tables views (runs/eco_tru_top.rst, last
# section) one net stayed over: wire25837/A at 101.3 ps in B's sign-off,
# behind a BUFx12f_ASAP7_75t_R.
#
# Hold (ECO_FINISH_HOLD, a margin in ps, the top): ends under the margin at
# either corner get their data path's cells one flavor slower, one cell at
# a time from the end, where that improves the end and keeps setup at slow
# at least 3 ps or where it was (flow/common/vt_swap.tcl, repair_hold). The
# ECO's passes repair hold on their own extraction; in that run B's
# sign-off read -0.24 ps at FF on pl_trdy into u_tx, through input484, a
# BUFx6f_ASAP7_75t_SL, where the finish step's extraction read -1.3 ps.
#
# Setup (ECO_FINISH_SETUP=1, the top): the top has about 9 ps of setup to
# spare at A's sign-off, and a touched net's new route, or the router's
# reroute of every signal net after DRT-1231, can take more (routing every
# net again cost tru_bank's worst path 58 ps in a trial).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
source $::env(PROJECT_DIR)/eco/vt_slew.tcl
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
  error "ECO finish: report_parasitic_annotation printed no count of partially unannotated drivers"
}
if {$partial > 0} {
  error "ECO finish: $partial drivers have parasitics on part of their net (open nets):\n$annotation"
}
puts "ECO finish: no driver with parasitics on part of its net"

proc figures {label} {
  puts [format "ECO finish %s: setup WNS %.1f ps at slow; hold WNS %.1f ps at slow, %.1f ps at fast; %d pins over the transition limit" \
    $label [vt_swap::worst max slow] [vt_swap::worst min slow] [vt_swap::worst min fast] [sta::max_slew_violation_count]]
}
figures before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(ECO_FINISH_SLEW)]} {
  vt_swap::mend_slew $block $::env(ECO_FINISH_SLEW) $::env(CORNERS) 3.0
  figures "after slew"
}
if {[info exists ::env(ECO_FINISH_SLEW_LIMIT)]} {
  vt_swap::mend_slew $block $::env(ECO_FINISH_SLEW_LIMIT) $::env(CORNERS) 3.0
  figures "after slew to the limit"
}
if {[info exists ::env(ECO_FINISH_SETUP)] && $::env(ECO_FINISH_SETUP)} {
  vt_swap::repair_setup $block slow 5.0 $::env(CORNERS) 3.0
  figures "after setup"
}
if {[info exists ::env(ECO_FINISH_HOLD)]} {
  vt_swap::repair_hold $block $::env(CORNERS) $::env(ECO_FINISH_HOLD) slow 3.0
  figures "after hold"
}

# Every change is a change of flavor of one cell, and none moved.
set changed 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$before ne $now} {
    if {[lindex [vt_swap::flavor $before] 0] ne [lindex [vt_swap::flavor $now] 0]} {
      error "ECO finish: [$inst getName] changed from $before to $now, not a flavor"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "ECO finish: the instance count changed"
}
puts "ECO finish by flavor: $changed cells changed flavor"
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
