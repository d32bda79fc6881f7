# Trial of the top's B routing sessions on the platform's gcd example, routed by
# the flow (make DESIGN_CONFIG=designs/asap7/gcd/config.mk WORK_HOME=/tmp/gcd
# NUM_CORES=2 route): every tenth routed signal net loses its wire and gets a
# global route; OUT.def and OUT.guide stand for the ECO's database before
# the router, and with MOVE set OUT_moved.def has clkbuf_0_clk moved 2 um.
read_db /tmp/gcd/results/asap7/gcd/base/5_route.odb
set block [ord::get_db_block]
set n 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  if {[incr k] % 10 != 0} continue
  odb::dbWire_destroy [$net getWire]
  incr n
}
puts "prep: destroyed $n wires"
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
if {[info exists ::env(MOVE)]} {
  set inst [$block findInst clkbuf_0_clk]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2000}] $y
  write_def $::env(OUT)_moved.def
}
