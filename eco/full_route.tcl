# ROUTING AT THE TOP (ECO_FULL_ROUTE)
# eco.tcl calls full_route_parasitics ahead of repair and route_signal_nets
# after legalization. At the top, global_route -end_incremental on a database
# read from disk ran FastRoute's maze routing on one thread for over 40
# minutes on 7725abc's top, and for 20 on the release build's, with a full
# global route of the session ahead of it, and never ended. A global route
# routes only the nets that have no wires (on a routed database it reported
# "Routed nets: 0"), so here no incremental route is opened: the touched nets
# lose their wires, a plain global route with the top's settings
# (FASTROUTE_TCL, GLOBAL_ROUTE_ARGS) gives guides to just those nets, the
# router runs a bounded number of passes in a session of its own that holds
# the clock wiring fixed (eco/held_route.tcl), the nets that its markers name
# are routed again there (route_repair), and its wires are spliced back
# (splice_routes).
# Sourced by eco.tcl, whose procedures and variables (start, pass, touched)
# these use.
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl

# Without an incremental global route, the nets that repair changes are
# estimated from placement; the extracted parasitics are then read again over
# the estimates of all other nets, so the figures printed here must equal the
# ones printed before. Every pass does so. Up to the build of 3503b66 the
# later passes repaired on the extracted parasitics alone, since the same
# estimate had stopped repair_design with EST-0104 (inconsistent parasitics
# state) in the top's route ECO (flow/tru_top/route_eco.tcl, which removes
# the fill after the estimate). Without an estimate the resizer times the
# nets that it makes with wire load models (EST-0027): on the platform's gcd
# example routed by the flow, its 6_final.odb read with its SPEF as a later
# pass reads them and repaired to a 40 ps limit, repair_design inserted 11
# buffers, after which 24 drivers had no parasitics and 5 had them on part
# of their net; with the estimate, none that had them before. On tru_bank's
# B after its first pass (build of 44f89a5, runs/keepout_trial/
# later_pass_estimate.tcl, limit 70 ps to make repair work), the estimate
# did not stop repair_design, which inserted 1,352 buffers, and no driver
# had parasitics on part of its net after it. The later
# passes of 3503b66's top took setup from -0.9 to -52.2 and -103.0 ps and
# left 24 pins over 100 ps. The pins of every net are noted here, before
# repair, for touched_nets.
proc full_route_parasitics {} {
  estimate_parasitics -placement
  read_parasitics
  timing_figures "before repair, extracted parasitics read again"
  set ::net_pins_before [net_pins [ord::get_db_block]]
}

# Each signal net's pins (instance/pin and port names), sorted, by net name.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The nets to route again: those of the touched cells, and every net whose
# pins differ from those noted before repair (a buffer that repair removed
# joins its two nets, and pins may be swapped on a cell that keeps its
# master), clock nets aside. A cell that only changed flavor (vt_swap.tcl)
# keeps its outline and pins, so its nets keep their wires unless their pins
# changed. In the first run with the touched cells' nets alone, the two nets
# of the two buffers that setup repair removed kept their old wires and the
# router stopped with DRT-0206 (a pin not reached).
# Unlike in the partitions (eco/procs.tcl), the nets of the cells beside them
# keep their wires: at the top legalization moves no unchanged cell (the
# release build's ECO moved none), the router's own pin access gives every
# pin of the block its access points, and DRT-1231 is met near the named pins
# (eco/router_retry.tcl). In the release build the neighbours took the nets
# to route to 7,460, whose plain global route ignores the wires that stay;
# the router started from 26,165 violations and still had 20 to 33 after 21
# passes (2 h 10 min).
proc touched_nets {block touched} {
  set nets {}
  set flavor_only 0
  foreach inst $touched {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      lassign [dict get $::start $name] master x y orient
      set before [vt_swap::flavor $master]
      set now [vt_swap::flavor [[$inst getMaster] getName]]
      if {[llength $before] && [lindex $before 0] eq [lindex $now 0]
          && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr flavor_only
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set of_cells [dict size $nets]
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $::net_pins_before $name] || [dict get $::net_pins_before $name] ne $pins} {
      if {![dict exists $nets $name]} {
        dict set nets $name [$block findNet $name]
        incr changed
      }
    }
  }
  puts "ECO nets of touched cells: $of_cells (cells that only changed flavor: $flavor_only); other nets whose pins changed: $changed"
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

# ROUTER PASSES
# The router runs A's 64 passes (the top's own route needed 43 to clear its
# last markers, on the clock trunk's wide wires). With 20 passes, the release
# build's B ended with 10 markers, all on three clock trunk nets (Rect Only on
# M2 to M4, one M2 spacing to VSS), and routing those three nets again left
# the same 10 markers at the same places.
set ::eco_route_passes 64
source $::env(PROJECT_DIR)/eco/router_retry.tcl

# The markers of a router report: a list of {type nets box layer} with one
# entry a marker, the box in microns. A report that cannot be read, or a
# marker without type, sources or box, fails.
proc route_markers {report} {
  if {![file exists $report]} {
    error "ECO routing: no router report $report"
  }
  set file [open $report]
  set markers {}
  set type ""
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> found]} {
      set type $found
      lappend markers [list $type {} {} {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      if {$type eq ""} {
        close $file
        error "ECO routing: sources before any marker type in $report: $line"
      }
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
      lset markers end 1 $names
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        close $file
        error "ECO routing: a box before any marker type in $report: $line"
      }
      lset markers end 2 [list $x1 $y1 $x2 $y2]
      lset markers end 3 $layer
    }
  }
  close $file
  foreach marker $markers {
    if {![llength [lindex $marker 2]]} {
      error "ECO routing: a marker without box in $report: $marker"
    }
  }
  return $markers
}

# ROUTER REPAIR
# Where the router ends with markers, the wires of the nets that each names
# (supplies aside; clock nets included: they are routed again on their own
# guides and keep their non-default rule), and of the signal nets of every
# cell within 3 um of the marker, are destroyed and the router runs again, at
# most twice, so that it finds the place changed and not only the named nets
# without wires. What is left after that is printed, and sign-off's rules
# judge it. With KEEP_CLOCK (eco/release_route.tcl, which the build no
# longer runs), clock nets keep their wires: routed afresh with their rule,
# trunk nets were left with markers that neither 64 passes nor two rounds
# cleared (7b5b832).
proc route_repair {block report {keep_clock 0}} {
  set reach [ord::microns_to_dbu 3.0]
  for {set round 1} {$round <= 2} {incr round} {
    set markers [route_markers $report]
    if {![llength $markers]} {
      puts "ECO routing: no marker left before repair round $round"
      return
    }
    set nets {}
    set near {}
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "ECO routing: no net $name named in $report"
        }
        if {![$net isSpecial] && !($keep_clock && [$net getSigType] eq "CLOCK")} {
          dict set nets $name $net
        }
      }
      lassign [lindex $marker 2] x1 y1 x2 y2
      set x1 [expr {[ord::microns_to_dbu $x1] - $reach}]
      set y1 [expr {[ord::microns_to_dbu $y1] - $reach}]
      set x2 [expr {[ord::microns_to_dbu $x2] + $reach}]
      set y2 [expr {[ord::microns_to_dbu $y2] + $reach}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[is_fill $inst] || [$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set near [$net getName] $net
          }
        }
      }
    }
    set all [dict merge $near $nets]
    puts "ECO routing repair round $round: [llength $markers] markers on [dict size $nets] nets, [dict size $near] signal nets of cells within 3 um; the wires of [destroy_wires [dict values $all]] of them destroyed"
    route_with_retry detailed_route "ECO routing repair round $round" -no_pin_access -output_drc $report \
      -droute_end_iter $::eco_route_passes -verbose 1
  }
  puts "ECO routing: [llength [route_markers $report]] markers left after repair"
}

# Each shape of a wire, in order: a via's name and place, or a segment's layer
# and box.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [$via getName] {*}[$shape getViaXY]
      } else {
        set box [$shape getBox]
        lappend shapes [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# SPLICE
# The held route's DEF is read as a second chip of this database, and every
# net that is not special there (the supplies are) takes its wire from it
# where the shapes differ; each copy is compared shape by shape with its
# source. A net missing on either side, a net that had a wire and has none, a
# net special in the held route alone that is not a clock net with wires, or
# a copy that differs from its source stops the ECO. Clock nets are counted
# apart: those that the first pass routes again (slow_clock_nets) are nets,
# not held wiring, in the held route. The second chip is destroyed before
# anything is written.
proc splice_routes {block def} {
  set db [ord::get_db]
  set chip [odb::dbChip_create $db [$db getTech] eco_held_route]
  read_def -chip eco_held_route $def
  set routed [$chip getBlock]
  set copied 0
  set clocks 0
  set kept 0
  set held 0
  foreach net [$routed getNets] {
    set name [$net getName]
    set target [$block findNet $name]
    if {$target eq "NULL"} {
      error "ECO routing splice: net $name of the held route is not in the ECO's database"
    }
    if {[$net isSpecial]} {
      if {![$target isSpecial]} {
        if {[$target getSigType] ne "CLOCK" || [$target getWire] eq "NULL"} {
          error "ECO routing splice: net $name is special in the held route only, and is no clock net with wires"
        }
        incr held
      }
      continue
    }
    set wire [$net getWire]
    set old [$target getWire]
    if {$wire eq "NULL"} {
      if {$old ne "NULL"} {
        error "ECO routing splice: net $name lost its wire in the held route"
      }
      continue
    }
    set shapes [wire_shapes $wire]
    if {$old ne "NULL"} {
      if {[wire_shapes $old] eq $shapes} {
        incr kept
        continue
      }
      odb::dbWire_destroy $old
    }
    set new [odb::dbWire_create $target]
    $new append $wire
    if {[wire_shapes $new] ne $shapes} {
      error "ECO routing splice: the copy of net $name differs from the held route's wire"
    }
    incr copied
    if {[$target getSigType] eq "CLOCK"} {
      incr clocks
    }
  }
  set nets [llength [$routed getNets]]
  odb::dbChip_destroy $chip
  if {$nets != [llength [$block getNets]]} {
    error "ECO routing splice: $nets nets in the held route, [llength [$block getNets]] in the ECO's database"
  }
  puts "ECO routing spliced: $copied nets with new wires ($clocks of them clock nets), $kept unchanged, $held still held"
}

# The touched nets lose their wires, a plain global route gives them guides,
# and the database before the router is kept as eco_pass1_pre_route.odb
# (eco_pass2_... for the second pass), with its DEF and guides. The router
# then runs in a session of its own with every clock net's wiring held fixed
# (eco/held_route.tcl), meeting DRT-1231 and DRT-0206 by route_with_retry,
# repairing its markers by route_repair and those that its own check finds
# against the held clock wiring by keepout_repair (eco/clock_keepout.tcl);
# the wires of its result are spliced in here. An error of that session
# stops the ECO.
# Up to the build of 3503b66 the passes after the first routed once more
# with the clock nets free (eco/release_route.tcl), to mend the markers
# between new signal wires and held clock wires; in that build and in the
# one of 58f87ef its router left clock nets open in every such pass but
# one, so the held route's result stood with those markers. The script
# stays in the tree, outside the build.
# CLOCK NETS OVER THE TARGET
# B may change clock buffers by resizing only (the frozen clock tree keeps
# its cells, places and sinks). In A's sign-off one clock net is over B's
# 100 ps: the net from the last buffer of u_bank3's trunk tap (a BUFx12f) to
# u_snoop's 16 entry gates and a root of the north band (110.0 ps at SS in
# the release build's A, 47 um of its 63 um on M4). With its wires as they
# were, every size of its driver (up to BUFx24) and of its gates, timed on
# A's extracted routes, left it at 100.5 to 110 ps: its wire sets its slew.
# Given the trunk's rule (double width and spacing) and routed again on the
# signal layers, it came out longer, with more vias and more of it on M3,
# at 141.5 ps at SS (58f87ef), and its double width on M7 broke M7.W.3
# (3503b66). So such a net, a clock net with an input over the target
# (ECO_VT_SLEW_TARGET, ps) and no routing rule of its own, loses its wire
# and is routed again at the default width on ECO_CLOCK_LAYERS, the layers
# of least resistance that the top routes on (M6 and M7: 11.9 and 12.5 ohm
# per um in the platform's layer values, against 20.3 on M4 and 36.3 on
# M3); no cell of the tree changes. A probe on the final database of the
# build of 44f89a5's top A (runs/keepout_trial/clock_layers.tcl, its own
# extraction, B's SDC at SS): that net reads 108.3 ps extracted; its wire
# destroyed and globally routed again, with the parasitics estimated from
# that route, 107.2 ps on M4 to M7, 87.2 ps on M5 to M7 and 84.2 ps on M6
# and M7. Every other clock net keeps its wire,
# so the clock layers of this global route reach only these nets. Only the
# first pass does this, on A's extracted routes; a later pass leaves the
# clock wiring as the first laid it.
set ::eco_clock_layers M6-M7
proc slow_clock_nets {block} {
  set nets {}
  dict for {name slew} [vt_swap::slow_nets $block $::env(ECO_VT_SLEW_TARGET)] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    lappend nets $net
    puts [format "ECO routing: clock net %s at %.1f ps is routed again on %s" $name $slew $::eco_clock_layers]
  }
  return $nets
}

proc route_signal_nets {block} {
  set nets [touched_nets $block $::touched]
  set clocks [expr {$::pass == 1 ? [slow_clock_nets $block] : {}}]
  lappend nets {*}$clocks
  puts "ECO nets to route: [llength $nets], [destroy_wires $nets] of them with wires"
  if {[llength $clocks]} {
    set_routing_layers -clock $::eco_clock_layers
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  if {[llength $clocks]} {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set stem $::env(RESULTS_DIR)/eco_pass${::pass}_pre_route
  write_db $stem.odb
  write_def $stem.def
  write_guides $stem.guide
  set ::env(HELD_DEF) $stem.def
  set ::env(HELD_GUIDES) $stem.guide
  set ::env(HELD_OUT) $::env(RESULTS_DIR)/eco_pass${::pass}_routed.def
  route_session held_route eco_held_route_pass$::pass "held route"
  splice_routes $block $::env(HELD_OUT)
  puts "ECO routing: [llength [route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]] markers in the held router's report"
}

# An openroad session of its own on SCRIPT (eco/SCRIPT.tcl), its log STEM.log
# in the flow's log folder; its lines that start with "ECO " and the router's
# marker counts are repeated here after LABEL. An error of that session
# stops the ECO.
proc route_session {script stem label} {
  set log $::env(LOG_DIR)/$stem.log
  set saved $::env(RUN_LOG_NAME_STEM)
  set ::env(RUN_LOG_NAME_STEM) $stem
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set started [clock seconds]
  set failed [catch {exec $openroad -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/eco/$script.tcl >& $log} message]
  set ::env(RUN_LOG_NAME_STEM) $saved
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match "ECO *" $line] || [string match "*DRT-0199*" $line]} {
      puts "$label: $line"
    }
  }
  close $file
  if {$failed} {
    error "ECO routing: the $label stopped after [expr {[clock seconds] - $started}] s ($log): $message"
  }
  puts "ECO routing: the $label ended after [expr {[clock seconds] - $started}] s"
}
