# Trial: are obstructions made in a session whose router has already run
# seen by its next run? As obstruction.tcl, but from the held route's input
# (/tmp/kt/pre.def), with a first detailed_route before the obstructions are
# made, then the second with FLAGS (-no_pin_access, or nothing). In both,
# two of the three nets came back with a shape inside their obstruction.
source $::env(PROJECT_DIR)/eco/procs.tcl
source $::env(PROJECT_DIR)/eco/full_route.tcl
source $::env(PROJECT_DIR)/eco/clock_keepout.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] { read_lef $lef }
read_def /tmp/kt/pre.def
read_guides /tmp/kt/pre.guide
set block [ord::get_db_block]
set_thread_count 2
set_routing_layers -signal M2-M7
set_routing_layers -clock M2-M7
route_with_retry detailed_route "FIRST" -output_drc /tmp/kt/first.rpt -droute_end_iter 64 -verbose 1
# a signal net with guides and an M3 or M4 segment
set tech [[ord::get_db] getTech]
set picked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" || ![llength [$net getGuides]] || [llength [$net getBTerms]]} continue
  foreach box [$net getWire] {}
  set itr [odb::dbWirePathItr]; set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} { while {[$itr getNextShape $ps]} {
    set sh [$ps cget -shape]
    if {![$sh isVia] && [[$sh getTechLayer] getName] in {M3 M4}} { set b [$sh getBox]; if {[$b dx] > 400 || [$b dy] > 400} { lappend picked [list $net [$sh getTechLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] } }
  } }
  if {[llength $picked] >= 3} break
}
set obs {}
foreach p $picked {
  lassign $p net layer x1 y1 x2 y2
  puts "TEST net [$net getName] [$layer getName] $x1 $y1 $x2 $y2"
  lappend obs [list [odb::dbObstruction_create $block $layer [expr {$x1-50}] [expr {$y1-50}] [expr {$x2+50}] [expr {$y2+50}]] $net $layer [expr {$x1-50}] [expr {$y1-50}] [expr {$x2+50}] [expr {$y2+50}]]
  if {[$net getWire] ne "NULL"} {odb::dbWire_destroy [$net getWire]}
}
route_with_retry detailed_route "TEST" {*}$::env(FLAGS) -output_drc /tmp/kt/obs.rpt -droute_end_iter 64 -verbose 1
foreach o $obs {
  lassign $o ob net layer x1 y1 x2 y2
  set hits 0
  if {[$net getWire] eq "NULL"} {puts "TEST [$net getName] no wire"; continue}
  set itr [odb::dbWirePathItr]; set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} { while {[$itr getNextShape $ps]} {
    set sh [$ps cget -shape]
    if {[$sh isVia]} continue
    if {[$sh getTechLayer] ne $layer} continue
    set b [$sh getBox]
    if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {incr hits; puts "TEST hit [$b xMin] [$b yMin] [$b xMax] [$b yMax]"}
  } }
  puts "TEST [$net getName]: $hits shapes of the new wire inside the obstruction"
}
