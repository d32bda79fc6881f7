# MARKERS AGAINST THE HELD CLOCK WIRING (the top's B, eco/held_route.tcl)
# The router judges its wires against special wiring without the corner
# spacing and end-of-line rules that it applies between nets: with the clock
# nets held as special wiring it ended with no marker, and B's sign-off found
# 20 corner spacing markers on M3 and 5 end-of-line markers on M4, each
# between a new signal wire and a held clock wire (build of 3503b66); on
# d8fdfb5 and 58f87ef likewise. Routed again with the clock nets free, the
# router mended such markers but twice left clock trunk nets open (3503b66,
# second and third passes). So here the clock nets stay held, and after the
# held route:
#
# 1. the clock nets get their wires back (give_back_clock_wires), the block
#    is written as DEF and the router's own checker judges it in a session of
#    its own (eco/route_check.tcl), where every net is a net;
# 2. the clock nets are held again;
# 3. where a marker names a signal net, that net loses its wire; where it
#    also names a held clock net, the marker's box and the segments of that
#    clock net on the marker's layer that reach within KEEPOUT_REACH of the
#    marker become routing obstructions grown by KEEPOUT_GROW on every side,
#    so that the router, which keeps its wires off an obstruction, cannot
#    lay the signal wire within that distance of the clock wire there again;
# 4. the block is written as DEF with the obstructions, the router routes
#    the nets without wires in a session of its own (eco/keepout_route.tcl;
#    where it stops with the obstructions in place, it routes again without
#    them), its wires are spliced back, and the held route's result is
#    written again.
#
# KEEPOUT_GROW is 0.05 um, over the longest reach of the routing layers'
# corner spacing and end-of-line rules in the technology LEF (M3 and M2:
# corner spacing 0.02, end-to-end 0.031; M4: corner spacing 0.04,
# end-of-line keep-out extension 0.048). Markers on M1 get no obstruction,
# and markers on M2 only that of the marker's own box, since an obstruction
# along a clock wire there would bar pins of the cells under it; their signal
# nets are routed again all the same. In the build of 81fb9ee (scripts of
# c05654f), a corner spacing marker on M2 between _02012_ and a held clock
# leaf net came back at the same place after each of the three rounds that
# routed its net again without obstruction. Only markers that name a held
# clock net and a signal net together are mended here: on the platform's gcd
# example routed by the flow, whose router ended with no marker, the same
# check found five between signal nets or within one, which are counted and
# left to the router's own repair and to sign-off. At most KEEPOUT_ROUNDS
# rounds; the markers of the last check are printed, and B's sign-off judges
# the result.
set ::keepout_grow 0.05
set ::keepout_reach 0.1
# Three rounds: in that build the first pass's check found 33 such markers,
# 4 after its first round and 2 after its second; the second pass's, 2, 1
# and 1.
set ::keepout_rounds 3

# Each clock net with a wire becomes a special net whose shapes are its
# wire's: a list of {net swire}, one entry a net, and the count of shapes.
# With NAMES, only the nets so named: a clock net that this session routes
# (one that the first pass routes again on upper layers) has a wire after
# the router, and is not held again by the check, since HELD_DEF has no wire
# of it to give back.
proc hold_clock_nets {block {names {}}} {
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength $names] && [$net getName] ni $names} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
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
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    $net clearGuides
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held [list $net $swire]
  }
  return [list $held $shapes]
}

# The held nets become nets again, each with its wire as HELD_DEF gives it
# (read as a second chip; copied and compared shape by shape).
proc give_back_clock_wires {held} {
  set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech] held_source]
  read_def -chip held_source $::env(HELD_DEF)
  set source [$chip getBlock]
  foreach entry $held {
    lassign $entry net swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    set original [[$source findNet [$net getName]] getWire]
    set wire [odb::dbWire_create $net]
    $wire append $original
    if {[wire_shapes $wire] ne [wire_shapes $original]} {
      error "ECO held routing: the wire given back to [$net getName] differs from the DEF's"
    }
  }
  odb::dbChip_destroy $chip
}

# The router's markers on the block as it stands, every net a net: a list as
# route_markers gives it. The held nets are held again before it returns,
# and the new list of held nets is left in the caller's variable HELD_VAR.
proc check_held_route {block held_var label} {
  upvar 1 $held_var held
  give_back_clock_wires $held
  set def $::env(REPORTS_DIR)/eco_check_$::env(RUN_LOG_NAME_STEM)_$label.def
  set report $::env(REPORTS_DIR)/eco_check_$::env(RUN_LOG_NAME_STEM)_$label.rpt
  write_def $def
  set count [llength $held]
  lassign [hold_clock_nets $block [lmap entry $held {[lindex $entry 0] getName}]] held shapes
  if {[llength $held] != $count} {
    error "ECO held routing: [llength $held] clock nets held again, $count before the check"
  }
  set log $::env(LOG_DIR)/eco_check_$::env(RUN_LOG_NAME_STEM)_$label.log
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_REPORT) $report
  set failed [catch {exec $openroad -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/eco/route_check.tcl >& $log} message]
  unset ::env(CHECK_DEF) ::env(CHECK_REPORT)
  if {$failed} {
    error "ECO held routing: the router's check stopped ($log): $message"
  }
  set markers [route_markers $report]
  puts "ECO held routing: the router's check ($label) found [llength $markers] markers"
  return $markers
}

# Obstructions around the held clock shapes near one marker: a list of
# dbObstruction.
proc clock_keepouts {block marker} {
  lassign $marker type names box layer_name
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= 1} {
    return {}
  }
  set reach [ord::microns_to_dbu $::keepout_reach]
  set grow [ord::microns_to_dbu $::keepout_grow]
  lassign $box x1 y1 x2 y2
  set x1 [expr {[ord::microns_to_dbu $x1] - $reach}]
  set y1 [expr {[ord::microns_to_dbu $y1] - $reach}]
  set x2 [expr {[ord::microns_to_dbu $x2] + $reach}]
  set y2 [expr {[ord::microns_to_dbu $y2] + $reach}]
  # The marker's own box, grown: it holds the corners or ends of both
  # shapes, so no wire can come within the grown distance of the clock
  # shape's part that broke the rule, be it a segment or a via's pad. In the
  # first build with segments alone, 16 of 33 such markers came back at the
  # same places after the round.
  lassign $box bx1 by1 bx2 by2
  set made [list [odb::dbObstruction_create $block $layer \
    [expr {[ord::microns_to_dbu $bx1] - $grow}] [expr {[ord::microns_to_dbu $by1] - $grow}] \
    [expr {[ord::microns_to_dbu $bx2] + $grow}] [expr {[ord::microns_to_dbu $by2] + $grow}]]]
  if {[$layer getRoutingLevel] == 2} {
    return $made
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        if {[$sbox getTechLayer] ne $layer} {
          continue
        }
        if {[$sbox xMax] < $x1 || [$sbox xMin] > $x2 || [$sbox yMax] < $y1 || [$sbox yMin] > $y2} {
          continue
        }
        lappend made [odb::dbObstruction_create $block $layer \
          [expr {[$sbox xMin] - $grow}] [expr {[$sbox yMin] - $grow}] \
          [expr {[$sbox xMax] + $grow}] [expr {[$sbox yMax] + $grow}]]
      }
    }
  }
  return $made
}

# The nets that this session routes (not special: signal nets, and the clock
# net that the first pass routes on upper layers) of a marker that names a
# held clock net and such a net together; an empty list for any other
# marker. With signal nets alone, B's sign-off of the second pass of
# 81fb9ee's build (scripts of c05654f) found a corner spacing marker on M3
# between held clock_gate15_driver_net and clock_tap_u_bank3_delay_net22940,
# the clock net routed on M6-M7, which the check had counted among the
# others.
proc clock_marker_nets {block marker} {
  set routed {}
  set clock 0
  foreach name [lindex $marker 1] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO held routing: no net $name named by the router's check"
    }
    if {![$net isSpecial]} {
      lappend routed $net
    } elseif {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  return [expr {$clock ? $routed : {}}]
}

# The repair of KEEPOUT_ROUNDS rounds; HELD_VAR is the caller's list of held
# nets, which each check renews.
proc keepout_repair {block held_var} {
  upvar 1 $held_var held
  set markers [check_held_route $block held check0]
  for {set round 1} {$round <= $::keepout_rounds} {incr round} {
    set nets {}
    set obstructions {}
    set other 0
    foreach marker $markers {
      set signal [clock_marker_nets $block $marker]
      if {![llength $signal]} {
        incr other
        continue
      }
      foreach net $signal {
        dict set nets [$net getName] $net
      }
      lappend obstructions {*}[clock_keepouts $block $marker]
    }
    if {![dict size $nets]} {
      break
    }
    puts "ECO held routing: keep-out round $round: [expr {[llength $markers] - $other}] markers between held clock wiring and signal nets, [dict size $nets] signal nets lose their wires ([destroy_wires [dict values $nets]] had wires), [llength $obstructions] obstructions round held clock shapes; $other other markers"
    # The router reads obstructions only when it first reads the block in a
    # session, so the round routes in a session of its own
    # (eco/keepout_route.tcl) on this block written as DEF, and its wires
    # are spliced back (splice_routes, eco/full_route.tcl).
    set stem $::env(REPORTS_DIR)/eco_keepout_$::env(RUN_LOG_NAME_STEM)_$round
    write_def $stem.def
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set ::env(KEEPOUT_DEF) $stem.def
    set ::env(KEEPOUT_OUT) ${stem}_routed.def
    set ::env(KEEPOUT_REPORT) $stem.rpt
    set log $::env(LOG_DIR)/eco_keepout_$::env(RUN_LOG_NAME_STEM)_$round.log
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set saved $::env(RUN_LOG_NAME_STEM)
    set ::env(RUN_LOG_NAME_STEM) eco_keepout_${saved}_$round
    set started [clock seconds]
    set failed [catch {exec $openroad -no_splash -exit -threads $::env(NUM_CORES) \
      $::env(PROJECT_DIR)/eco/keepout_route.tcl >& $log} message]
    set ::env(RUN_LOG_NAME_STEM) $saved
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[string match "ECO *" $line]} {
        puts "keep-out round $round: $line"
      }
    }
    close $file
    if {$failed} {
      error "ECO held routing: the keep-out route of round $round stopped after [expr {[clock seconds] - $started}] s ($log): $message"
    }
    splice_routes $block $::env(KEEPOUT_OUT)
    write_def $::env(HELD_OUT)
    set markers [check_held_route $block held check$round]
  }
  set left 0
  foreach marker $markers {
    if {[llength [clock_marker_nets $block $marker]]} {
      incr left
      puts "ECO held routing: left between held clock wiring and a signal net: $marker"
    }
  }
  puts "ECO held routing: after the keep-out repair the router's check finds $left markers between held clock wiring and signal nets, [expr {[llength $markers] - $left}] others"
}
