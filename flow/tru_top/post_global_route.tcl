# AFTER REPAIR AT GLOBAL ROUTING
# Repair judges no slew at an output port, so a port whose driver stands far
# away keeps the whole wire: lp_state_req[0] had 244 ps over 135 um at global
# routing. Each such port gets a buffer beside its pin, and the wire becomes
# an inner net. Setup repair then sizes up loads after repair_design, which
# left 59 pins over the limit (a BUFx5 driving 56 inputs at 208 ps), so
# repair_design runs again, and the guides are written anew. It keeps 20%
# inside the limits, since the rebuild's detailed routes left 348 pins over
# 150 ps that repair had met on global route parasitics.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [ord::microns_to_dbu 20.0]
global_route -start_incremental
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
  lassign [[$driver getInst] getLocation] driver_x driver_y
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

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
