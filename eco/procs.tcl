# ECO PROCEDURES
# Cell state, legalization of new and resized cells, the count of touched
# cells and incremental routing of their nets, for an ECO on a routed
# database, for stepping B's eco/eco.tcl and the top's route ECO
# (flow/tru_top/route_eco.tcl).

# START STATE
# Every cell with its master and place, so that only new, resized and moved
# cells are legalized and rerouted.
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
# nets alone are routed again. In a session that starts from a routed
# database the router finds access points only on the pins of the nets that it
# is given, and stopped with DRT-1231 when it ripped up a neighbour's net near
# a new cell (scan inputs and scan enables of untouched flops, on tru_bank,
# tru_tx and the top). So the nets of the cells beside every touched cell, in
# its row and the rows above and below, are routed again too, and pin_access
# gives every pin of the block its access points before the router runs on
# them alone (-no_pin_access). Clock nets keep the tree's wiring.
# Should the router still stop with DRT-1231, the wires of every signal net
# are destroyed and the router runs once more on the guides that it has.
# Destroying the named nets one round at a time took about an hour a round on
# tru_tx and did not end.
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
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach touched_inst $touched {
    set area [$touched_inst getBBox]
    set near {}
    foreach y [list [expr {[$area yMin] - $row_height}] [$area yMin] [expr {[$area yMin] + $row_height}]] {
      if {[dict exists $rows $y]} {
        lappend near {*}[dict get $rows $y]
      }
    }
    foreach inst $near {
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

  pin_access -verbose 0
  if {[catch {detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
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
