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
