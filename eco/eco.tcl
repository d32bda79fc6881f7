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
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner] 0] slack]
    puts [format "ECO %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $hold]
  }
  puts [format "ECO %s: %d pins over the transition limit, %d over capacitance" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_figures before

# START STATE
# Every cell with its master and place, so that only new, resized and moved
# cells are legalized and rerouted.
set fill_masters [find_physical_only_masters]
proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}
set start [cell_state $block]

# LEGALIZATION
# Unchanged cells stay locked, so that only new and resized cells move.
proc legalize {block state} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [lindex [dict get $state $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# TOUCHED CELLS
proc touched_cells {block state label} {
  set added 0
  set resized 0
  set moved 0
  set touched {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $state $name]} {
      incr added
    } elseif {[lindex [dict get $state $name] 0] ne [lindex $now 0]} {
      incr resized
    } elseif {[dict get $state $name] ne $now} {
      incr moved
    } else {
      continue
    }
    lappend touched $inst
  }
  set removed 0
  dict for {name cell} $state {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "ECO $label: added $added, removed $removed, resized $resized, moved $moved of [dict size $state] instances"
  return $touched
}

# ROUTING
# The wires of every net whose pins changed or moved are destroyed, and those
# nets alone are routed again. The router finds access points only on the pins
# of the nets that it routes, and stops with DRT-1231 when it rips up a
# neighbour's net near a new cell, so the nets of the cells beside every
# touched cell are routed again too. Clock nets keep the tree's wiring.
# Should the router still stop with DRT-1231 on a pin that it was not given,
# the wires of every signal net are destroyed and the router runs once more on
# the guides that it has. Destroying the named nets one round at a time took
# about an hour a round on tru_tx and did not end.
proc route_touched {block touched} {
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set halo [ord::microns_to_dbu 1.0]
  set rows {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set neighbours 0
  foreach touched_inst $touched {
    set area [$touched_inst getBBox]
    foreach inst [dict get $rows [$area yMin]] {
      set box [$inst getBBox]
      if {[$box xMax] < [$area xMin] - $halo || [$box xMin] > [$area xMax] + $halo} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
            && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
  puts "ECO neighbours' nets to route: $neighbours"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets to route: [dict size $nets]"
  global_route -end_incremental

  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    puts "ECO routing stopped with DRT-1231: the wires of all $count signal nets destroyed"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
}

# SECOND PASS
# Routed in full after DRT-1231, tru_tx's B left 5 pins at up to 116 ps and
# one hold miss of 2.4 ps in sign-off. So the first pass's routes are
# extracted, and where they still break B's limits, slew and hold are
# repaired once more and only what the second pass touches is routed again.
# tru_bank's database written after an extraction in the same session failed
# sign-off's routing rules by the thousand, where the same routes written
# before it had passed, so the second pass is a run of its own on the first
# pass's written database and parasitics.
if {$pass == 2} {
  set misses [sta::max_slew_violation_count]
  foreach corner $::env(CORNERS) {
    if {[get_property [lindex [find_timing_paths -path_delay min -scenes $corner] 0] slack] < 0} {
      incr misses
    }
  }
  if {$misses == 0} {
    puts "ECO second pass: B's limits are met on the first pass's routes, nothing to repair"
    exit
  }
}

# REPAIR
# Slew first, then hold at B's uncertainty, then setup, which the hold
# buffers may have cut. Clock buffers are left alone: the tree is frozen.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $slew_margin -verbose

# The platform bars the HB delay cells with the weak *xp* cells; hold repair
# may use them, as A's did. Freed before repair_design in the first trial, they
# became 58 of its slew buffers.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
if {$pass == 1} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -verbose
}
legalize $block $start
set touched [touched_cells $block $start [expr {$pass == 1 ? "touched" : "second pass touched"}]]
if {[llength $touched]} {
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
