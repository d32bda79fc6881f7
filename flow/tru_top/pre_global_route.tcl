# LATER CLOCK AT TWO BANKS
# Made ahead of any parasitics estimate in this session: after one, the
# changes of flavor in the database stop repair_design with EST-0104.
source [file join [file dirname [info script]] bank_clock.tcl]

# BEFORE GLOBAL ROUTING
source [file join [file dirname [info script]] channel_buffers.tcl]

# RESET SYNCHRONIZER CLOCKS
# Each reset synchronizer stands at the west edge beside its reset pin, and
# the tree builder hangs it on a leaf whose driver can be 90 um away: after
# the tree, the first stage of the core synchronizer saw 84.7 ps of clock slew
# at TT, against a limit of 60 ps. Each synchronizer whose clock pins lie more
# than 40 um from their leaf driver gets a clock buffer of its own beside
# them, which the far end of the leaf then drives.
set sync_buffers 0
foreach sync {u_core_reset_sync u_cfg_reset_sync} {
  set pins {}
  set xs {}
  set ys {}
  set leaf ""
  foreach inst [$block getInsts] {
    if {![string match "$sync.u_sync.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    lappend pins [$inst getName]/CLK
    lappend xs $x
    lappend ys $y
  }
  if {[llength $pins] == 0} {
    error "Reset synchronizer $sync has no clocked cells"
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {$distance <= 40} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${sync}_clock_buffer -net_name [$leaf getName]_${sync}
  # The buffer's own names may be made unique, so it is found from a load.
  set local [[[$block findInst [file dirname [lindex $pins 0]]] findITerm CLK] getNet]
  if {$local eq "NULL" || [$local getName] eq [$leaf getName]} {
    error "Reset synchronizer $sync: no clock buffer in front of [lindex $pins 0]"
  }
  $local setSigType CLOCK
  set buffer ""
  foreach iterm [$local getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  puts [format "Reset synchronizer %s: %d clock pins %.1f um from %s, buffered by %s on %s" \
    $sync [llength $pins] $distance [[$driver getInst] getName] $buffer [$local getName]]
  incr sync_buffers
}
if {$sync_buffers} {
  detailed_placement
  global_connect
}

# FAR CLOCK PINS
# The tree builder can leave a few registers of a leaf far from its driver:
# on 52deaf8, clknet_leaf_21_clock_core_north1_root_net drove 11 registers
# within 30 um and 4 (u_notice_route.bank_notice_valid[1..3],
# u_link_state.link_up) 55 to 57 um east of it, whose clock slew read 68.1 ps
# at TT at global routing and 62.8 ps on the extracted routes, against a limit
# of 60 ps. So on each net that clocks registers, the register clock pins more
# than 40 um from the driver (the reach used for the synchronizers above) get
# a clock buffer of their own at their centre, one on each side of the driver.
# The tree's repair at global routing then times them with the added delay.
set far_reach [ord::microns_to_dbu 40.0]
set far_buffers 0
set far_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]
        || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  dict for {side pins} $sides {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set names [lmap pin $pins {lindex $pin 0}]
    set net_name [$net getName]
    # One get_pins a name: a list of names with escaped brackets matched
    # only the names without them.
    set load_pins [lmap name $names {get_pins $name}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_far_$far_index -net_name clknet_far_$far_index
    set local [[[$block findInst [file dirname [lindex $names 0]]] findITerm [file tail [lindex $names 0]]] getNet]
    foreach name $names {
      set inst [$block findInst [file dirname $name]]
      if {[[$inst findITerm [file tail $name]] getNet] ne $local || [$local getName] eq $net_name} {
        error "Far clock pins of $net_name: no clock buffer in front of $name"
      }
    }
    $local setSigType CLOCK
    puts [format "Far clock pins: %d on the %s of %s's driver %s, buffered on %s" \
      [llength $names] $side $net_name [[$driver getInst] getName] [$local getName]]
    incr far_index
    incr far_buffers
  }
}
puts "Far clock pin buffers: $far_buffers"
if {$far_buffers} {
  detailed_placement
  global_connect
}

# OUTPUT PORT BUFFERS
# Repair judges no slew at an output port, so a port whose driver stands far
# away keeps the whole wire: lp_state_req[0] had 244 ps over 135 um at global
# routing. Each such port gets a buffer beside its pin, and the wire becomes
# an inner net that repair at global routing buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [ord::microns_to_dbu 20.0]
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
    continue
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net rename ${name}_port_wire
  set port_net [odb::dbNet_create $block [$port getName]]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  incr port_buffers
}
global_connect
puts "Output port buffers: $port_buffers"

detailed_placement

# SETUP MARGIN
# Repair at global routing works to 40 ps beyond the period, where the tree's
# repair works to 20: the snoop search bus into u_bank0 lost 29.8 ps from
# global routing to the extracted routes of the rebuild of 4afd856, and on
# those of 901e38a five paths into and inside the snoop queue missed by up to
# 13.9 ps, where global routing had read none under -20.8 ps.
set ::env(SETUP_SLACK_MARGIN) 40

# LAYER ADJUSTMENT
# The platform holds back 25% of every layer from global routing. With that,
# the first route of 29a7961's placement needed 100 congestion passes (30.5
# minutes) to clear the south band at the receive unit's east end, and it did
# so by sending receive beat nets round the strip: -191.7 ps after repair, on
# 715,191 um of wire. On M4 to M7, which carry the bands' long nets and the
# clock trunk and hold no standard cell pins, 15% is held back instead: the
# same tree then routed with no overflow after 9 passes in 2.5 minutes, on
# 613,207 um, and missed setup by 57.6 ps after repair
# (runs/grt_bands_tru_top.rst).
set_global_routing_layer_adjustment M4-M7 0.15
