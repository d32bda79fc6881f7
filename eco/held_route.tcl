# ROUTING WITH THE CLOCK WIRING HELD (the top's B, eco/full_route.tcl)
# A session of its own, started by route_signal_nets: it reads the libraries'
# LEFs, the ECO's database before the router as DEF (HELD_DEF) and its guides
# (HELD_GUIDES), makes every clock net that has wires a special net whose
# shapes are its wire's, so that the router sees them as fixed wiring and
# cannot rip them up, routes the nets without wires and repairs its markers
# (route_repair), and writes the result as DEF (HELD_OUT), which
# route_signal_nets splices into the ECO's database; where asked, it also
# writes the same database with the clock nets given back their wires
# (RELEASE below), for eco/release_route.tcl to route once more.
# Read from the database instead of the DEF, the same holding routed clean and
# then crashed the session (signal 11) in the router's post-processing, before
# any result was written (runs/clock_hold_trial.rst). With the router free to
# rip the clock nets, the top's B left two trunk nets open without a message,
# and routing them again left markers on the trunk (runs/eco_tru_top.rst).
source $::env(PROJECT_DIR)/eco/procs.tcl
source $::env(PROJECT_DIR)/eco/full_route.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# HELD NETS
# Each clock net with a wire: its wire's shapes become special wiring, its
# guides go (with a clock net's guides left, the router stopped
# with DRT-0218, "Guide is not connected to design"), its wire is destroyed
# and the net is made special.
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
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
if {![llength $held]} {
  error "ECO held routing: no clock net with wires in $::env(HELD_DEF)"
}
puts "ECO held routing: [llength $held] clock nets held as special wiring ($shapes shapes)"

set report $::env(REPORTS_DIR)/eco_route_drc.rpt
route_with_retry detailed_route "ECO routing" -output_drc $report \
  -droute_end_iter $::eco_route_passes -drc_report_iter_step 5 -verbose 1
route_repair $block $report

# The held route's result is written first; the release (eco/release_route.tcl)
# replaces it only if it leaves every clock net whole.
write_def $::env(HELD_OUT)
puts "ECO held routing: written $::env(HELD_OUT) (clock nets held)"

# RELEASE
# The router does not judge its wires against special wiring as against
# nets: on the release build's top (d8fdfb5) it ended with no marker, and
# B's sign-off then found 29 corner spacing and end-of-line markers, each
# between a new signal wire and a held clock wire. So, where RELEASE_DEF is
# set, the held nets become nets again, each with its wire as the DEF that
# this session read gives it (read as a second chip; copied and compared
# shape by shape), and are written as RELEASE_DEF, which eco/release_route.tcl
# routes once more with every net free. That DEF takes no guides: with the
# guides that this session had noted given back, the router stopped with
# DRT-0218 ("Guide is not connected to design") on every clock net, and with
# none it removed their wires; read with the guides of HELD_GUIDES in a
# session of its own, the same database routed (eco/release_route.tcl).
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

if {[info exists ::env(RELEASE_DEF)]} {
  give_back_clock_wires $held
  write_def $::env(RELEASE_DEF)
  puts "ECO held routing: [llength $held] clock nets given back their wires, written $::env(RELEASE_DEF)"
} else {
  puts "ECO held routing: no release in this pass"
}
