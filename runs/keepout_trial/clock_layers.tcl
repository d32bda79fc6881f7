# Probe: slow clock nets of the top's A and their slew when globally routed again on other layers
# (PROBE_LAYERS, one route each), with parasitics estimated from that route. Run in the top's ORFS
# environment with PROBE_ODB, PROBE_SPEF (at SS) and PROBE_SDC (B's SDC).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set_max_transition 100 [current_design]
read_spef -corner slow $::env(PROBE_SPEF)
proc sinks_report {net label} {
  set worst 0; set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set s [get_property [get_pins [$iterm getName]] slew_max]
      if {$s > $worst} {set worst $s}
      incr n
    }
  }
  puts [format "PROBE %s %s: %d sinks, worst slew %.1f ps" $label [$net getName] $n $worst]
}
set nets [vt_swap::slow_nets $block 95]
set clocks {}
dict for {name slew} $nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks $net
    set drv ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} {set drv $iterm} }
    set bb [$net getTermBBox]
    puts [format "PROBE clock net %s %.1f ps, driver %s (%s) at %s, pins bbox %.1f %.1f %.1f %.1f um, rule %s" $name $slew [[$drv getInst] getName] [[[$drv getInst] getMaster] getName] [[$drv getInst] getLocation] [ord::dbu_to_microns [$bb xMin]] [ord::dbu_to_microns [$bb yMin]] [ord::dbu_to_microns [$bb xMax]] [ord::dbu_to_microns [$bb yMax]] [$net getNonDefaultRule]]
    sinks_report $net "A extracted"
  }
}
puts "PROBE [dict size $nets] nets over 95 ps, [llength $clocks] clock nets"
source $::env(FASTROUTE_TCL)
foreach layers $::env(PROBE_LAYERS) {
  foreach net $clocks {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -clock $layers
  global_route -verbose
  estimate_parasitics -global_routing
  foreach net $clocks { sinks_report $net "grt $layers" }
}
