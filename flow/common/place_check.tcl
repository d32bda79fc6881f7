source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The committed SDC is read afresh, and every warning it raises counts.
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_messages "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend failures "sdc: $line"
  }
}
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# check_setup covers inputs without a delay and register endpoints, but not
# outputs without a delay, which are looked for path by path.
with_output_to_variable setup_messages {
  set ::setup_clean [check_setup -verbose]
}
if {!$::setup_clean} {
  lappend failures "check_setup: [string trim $setup_messages]"
}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]] == 0
      && [llength [find_timing_paths -to $port -path_delay max -unconstrained]] > 0} {
    lappend failures "unconstrained output [get_full_name $port]"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is [$inst getPlacementStatus], not FIXED"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Placement check: [llength $failures] failures"
  exit 1
}
puts "Placement check: clean"
