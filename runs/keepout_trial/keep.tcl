# Trial of eco/clock_keepout.tcl on the platform's gcd example routed by the
# flow (make DESIGN_CONFIG=designs/asap7/gcd/config.mk WORK_HOME=/tmp/gcd
# NUM_CORES=2), on the held route's input from runs/release_route_trial/prep.tcl
# (every tenth signal net without its wire, OUT=/tmp/kt/pre). It holds the
# clock nets and routes as eco/held_route.tcl does, then adds one made-up
# marker between a held clock shape on M3 or above and a routed signal net
# whose pins span it to the first check's markers, and runs keepout_repair.
# The round routes in a session of its own (eco/keepout_route.tcl); the last
# lines count the made-up marker's signal net's shapes inside the grown marker box after it.
# Run with the environment of eco/held_route.tcl (TECH_LEF, SC_LEF,
# ADDITIONAL_LEFS, HELD_DEF, HELD_GUIDES, HELD_OUT, NUM_CORES, REPORTS_DIR,
# LOG_DIR, RUN_LOG_NAME_STEM, PROJECT_DIR).
source $::env(PROJECT_DIR)/eco/procs.tcl
source $::env(PROJECT_DIR)/eco/full_route.tcl
source $::env(PROJECT_DIR)/eco/clock_keepout.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7
set_routing_layers -clock M2-M7
lassign [hold_clock_nets $block] held shapes
route_with_retry detailed_route "ECO routing" -output_drc $::env(REPORTS_DIR)/r.rpt -droute_end_iter 64 -verbose 1
# a fake marker: a clock shape on M3 or M4, and a routed signal net that passes within 1 um of it
set fake {}
foreach entry $held {
  lassign $entry net swire
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getRoutingLevel] < 3} continue
    set lay [[$sbox getTechLayer] getName]
    set cx [expr {([$sbox xMin]+[$sbox xMax])/2}]; set cy [expr {([$sbox yMin]+[$sbox yMax])/2}]
    foreach n [$block getNets] {
      if {[$n isSpecial] || [$n getSigType] eq "CLOCK" || [$n getWire] eq "NULL"} continue
      set bb [$n getTermBBox]
      if {$bb eq "NULL"} continue
      if {[$bb xMin] < $cx && [$bb xMax] > $cx && [$bb yMin] < $cy && [$bb yMax] > $cy} {
        set fake [list "Corner Spacing" [list [$net getName] [$n getName]] [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] $lay]
        break
      }
    }
    if {$fake ne ""} break
  }
  if {$fake ne ""} break
}
puts "fake marker: $fake"
rename check_held_route real_check
set ::calls 0
proc check_held_route {block held_var label} {
  upvar 1 $held_var held
  set m [real_check $block held $label]
  if {[incr ::calls] == 1} { lappend m $::fake }
  return $m
}
set obs_before [llength [$block getObstructions]]
keepout_repair $block held
puts "obstructions before [set obs_before] after [llength [$block getObstructions]]"
# the signal net of the made-up marker: its shapes on the marker's layer inside the marker's box grown by 0.05 um
lassign $fake type names box lay
set sig [$block findNet [lindex $names 1]]
lassign $box x1 y1 x2 y2
set g 50
set X1 [expr {int($x1*1000)-$g}]; set Y1 [expr {int($y1*1000)-$g}]; set X2 [expr {int($x2*1000)+$g}]; set Y2 [expr {int($y2*1000)+$g}]
set hits 0
set itr [odb::dbWirePathItr]; set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
$itr begin [$sig getWire]
while {[$itr getNextPath $path]} { while {[$itr getNextShape $ps]} { set sh [$ps cget -shape]; set b [$sh getBox]
  if {[$sh isVia]} continue
  if {[[$sh getTechLayer] getName] ne $lay} continue
  if {[$b xMax] > $X1 && [$b xMin] < $X2 && [$b yMax] > $Y1 && [$b yMin] < $Y2} {incr hits}
} }
puts "TEST [$sig getName]: $hits shapes on $lay inside the grown marker box after the repair"
