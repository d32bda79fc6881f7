source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# AREA
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  switch -glob $name {
    TAPCELL* {dict incr counts taps}
    SDF* - DFF* {dict incr counts flops}
    BUF* - HB* {dict incr counts buffers}
  }
  dict incr counts cells
}
puts [format "Core %.2f x %.2f um, %.0f um2" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "Standard cells %d (flops %d, buffers %d, taps %d), %.1f um2" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $counts taps] $cell_area]
puts [format "Macros %d, %.1f um2" [dict get $counts macros] $macro_area]
puts [format "Utilization %.1f%% (standard cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SETUP AT SS
puts "\nSetup at the slow corner, with the 5% derates and 28 ps of uncertainty:"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# WORST PATHS
# Paths are grouped by start and end register with the bit indices dropped, so
# that a wide bus shows once with its worst slack and its number of endpoints.
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
set groups {}
foreach path_end $ends {
  set start_pin [get_property $path_end startpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name [get_property $path_end endpoint]]
  set points [lreverse [[$path_end path] pins]]
  set points [lrange $points [lsearch -exact $points $start_pin] end]
  set start_cell [get_cells -quiet -of_objects $start_pin]
  set cells 0
  set buffers 0
  foreach pin $points {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$cell eq $start_cell} {
      continue
    }
    incr cells
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      incr buffers
    }
  }
  set key [regsub -all {\[\d+\]} "$start -> $end" {[*]}]
  if {![dict exists $groups $key]} {
    dict set groups $key [list [$path_end slack] $cells $buffers 0 $start $end]
  }
  dict set groups $key [lreplace [dict get $groups $key] 3 3 [expr {[lindex [dict get $groups $key] 3] + 1}]]
}
puts "\nWorst paths by start and end (depth counts the cells after the launch, of them buffers and inverters in brackets):"
puts [format "%9s %6s %6s  %s" slack depth ends path]
set shown 0
foreach {key entry} $groups {
  lassign $entry slack cells buffers count start end
  puts [format "%9.1f %3d(%d) %6d  %s -> %s" [sta::time_sta_ui $slack] $cells $buffers $count $start $end]
  if {[incr shown] == 30} {
    break
  }
}

puts ""
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
write_def $::env(RESULTS_DIR)/3_place.def
