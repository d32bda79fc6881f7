# ROUTING AT THE TOP (ECO_FULL_ROUTE)
# eco.tcl calls full_route_parasitics ahead of repair and route_signal_nets
# after legalization. At the top, global_route -end_incremental on a database
# read from disk ran FastRoute's maze routing on one thread for over 40
# minutes on 7725abc's top, and for 20 on the release build's, with a full
# global route of the session ahead of it, and never ended. A global route
# routes only the nets that have no wires (on a routed database it reported
# "Routed nets: 0"), so here no incremental route is opened: the touched nets
# and their neighbours lose their wires as in the partitions (eco/procs.tcl),
# and a plain global route with the top's settings (FASTROUTE_TCL,
# GLOBAL_ROUTE_ARGS) gives guides to just those nets.
# Sourced by eco.tcl, whose procedures and variables these use.

# Without an incremental global route, the nets that repair changes are
# estimated from placement; the extracted parasitics are then read again over
# the estimates of all other nets, so the figures printed here must equal the
# ones printed before.
proc full_route_parasitics {} {
  estimate_parasitics -placement
  read_parasitics
  timing_figures "before repair, extracted parasitics read again"
}

# The nets of the touched cells, and those of the cells beside each in its
# row and the rows above and below, clock nets aside.
proc touched_nets {block touched} {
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
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach touched_inst $touched {
    set area [$touched_inst getBBox]
    foreach y [list [expr {[$area yMin] - $row_height}] [$area yMin] [expr {[$area yMin] + $row_height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach inst [dict get $rows $y] {
        set box [$inst getBBox]
        if {[$box xMax] < [$area xMin] - $halo || [$box xMin] > [$area xMax] + $halo} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Should the router stop with DRT-1231, every signal net loses its wires and
# is routed again, as in the partitions.
proc route_signal_nets {block} {
  set nets [touched_nets $block $::touched]
  puts "ECO nets to route: [llength $nets], [destroy_wires $nets] of them with wires"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  pin_access -verbose 0
  if {[catch {detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set signal_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend signal_nets $net
      }
    }
    puts "ECO routing stopped with DRT-1231: the wires of all [destroy_wires $signal_nets] signal nets destroyed"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
}
