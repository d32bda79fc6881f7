# Probe of eco/net_parts.tcl on a routed database (ODB): every routed net
# counted; then one instance on a routed net is moved by 2 um, and each net
# on its pins is counted again.
source $::env(PROJECT_DIR)/eco/net_parts.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { lappend nets $net }
}
set t0 [clock milliseconds]
set open [net_parts::open_nets $nets]
puts "probe: [llength $nets] nets counted in [expr {[clock milliseconds]-$t0}] ms; open: $open"
set clocks 0
foreach net $nets { if {[$net getSigType] eq "CLOCK"} { incr clocks } }
puts "probe: $clocks clock nets"
# bad input: move one instance on a routed clock net
set victim ""
foreach net $nets {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "" && ![[[$iterm getInst] getMaster] isBlock]} { set victim [$iterm getInst]; break }
    }
    if {$victim ne ""} break
  }
}
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + 2000}] $y
set touched {}
foreach iterm [$victim getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
}
puts "probe: moved [$victim getName] by 2 um; its nets: [llength $touched]; open now: [net_parts::open_nets $touched]"
