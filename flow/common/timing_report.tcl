source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# The extracted SPEF is read once for each corner, or the fast corner would
# keep the parasitics of the first. They are read before the SDC is read
# again and once more after it: the port budgets count from the registers'
# mean clock arrival, which the SDC measures when it is read. Read after it,
# on 52deaf8's final database, the report put setup at -14.5 ps (scan_in
# ports into u_bank3) where sign-off read +0.4 ps; the mean had been taken on
# the stage SDC's estimate.
set corners $::env(CORNERS)
proc stage_parasitics {stage corners} {
  if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    foreach corner $corners {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
    return "extracted"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route"
  } else {
    estimate_parasitics -placement
    return "placement"
  }
}
set parasitics [stage_parasitics $stage $corners]

# CONSTRAINTS
# Once the tree is built, the level's SDC is read again in functional mode, as
# sign-off reads it, so that the port budgets count from this stage's mean
# clock arrival and not from the one written with the stage's SDC.
set level_sdc ""
foreach name {LEVEL_SDC_FILE TOP_SDC_FILE} {
  if {[info exists ::env($name)]} {
    set level_sdc $::env($name)
  }
}
if {$stage ne "3_place" && $level_sdc ne ""} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1

  # The stage's own SDC can carry the flow's hold uncertainty between clocks,
  # which sign-off does not read, so it goes before the level's SDC sets its own.
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        unset_clock_uncertainty -from $from -to $to -hold
      }
    }
  }
  source $level_sdc
  puts "Constraints: $level_sdc in functional mode, read again after the tree"
}
set_propagated_clock [all_clocks]
set corners $::env(CORNERS)
set block [ord::get_db_block]
set parasitics [stage_parasitics $stage $corners]

puts "Stage $stage, $parasitics parasitics"

# AREA
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts [dict create cells 0 flops 0 buffers 0 clock_buffers 0 hold_cells 0 taps 0 fill 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  switch -glob $name {
    TAPCELL* {dict incr counts taps}
    SDF* - DFF* {dict incr counts flops}
    HB* {dict incr counts hold_cells}
    BUF* {
      if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        dict incr counts clock_buffers
      } elseif {[string match hold* [$inst getName]]} {
        dict incr counts hold_cells
      } else {
        dict incr counts buffers
      }
    }
  }
}
puts [format "Standard cells %d (flops %d, clock buffers %d, hold cells %d, other buffers %d, taps %d), %.1f um2; fill and decap %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_buffers] \
  [dict get $counts hold_cells] [dict get $counts buffers] [dict get $counts taps] $cell_area \
  [dict get $counts fill]]
puts [format "Utilization %.1f%% (standard cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SLACK BY CORNER
proc slack_summary {corner delay} {
  set worst ""
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr count
  }
  # Unsorted, the first path is the worst of the first path group only.
  if {$worst eq ""} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    set worst [get_property $path_end slack]
  }
  return [format "WNS %7.1f ps  TNS %9.1f ps  failing %d" $worst $total $count]
}
puts "\nSlack with 5% derates, setup uncertainty 28 ps and hold uncertainty 5 ps:"
foreach corner $corners {
  puts [format "  %-8s setup %s" $corner [slack_summary $corner max]]
  puts [format "  %-8s hold  %s" $corner [slack_summary $corner min]]
}

# CLOCK TREE
# Latency is the mean of the early and late arrival at each register's clock
# pin, as the port budgets count it; the port registers are those that a path
# from an input or to an output ends or starts at. Scan enable and test mode
# are constant in every sign-off mode and are left out.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk_core] name pins means
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core scan_en test_mode}} {
    lappend data_inputs $port
  }
}
foreach path_end [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "\nClock latency at [dict size $pins] register clock pins ([dict size $port_registers] on port paths):"
foreach corner $corners {
  set mean [dict get $means $corner]
  set low 1.0
  set high -1.0
  set port_low 1.0
  set port_high -1.0
  dict for {pin times} $pins {
    set time [dict get $times $corner]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      set port_low [expr {min($port_low, $time)}]
      set port_high [expr {max($port_high, $time)}]
    }
  }
  puts [format "  %-8s mean %6.1f ps, all %6.1f to %6.1f (skew %5.1f), port registers %+6.1f to %+6.1f of the mean" \
    $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] \
    [expr {($port_low - $mean) * 1e12}] [expr {($port_high - $mean) * 1e12}]]
}

# CLOCK SLEW
# At the register clock pins, at typical for the clock slew limit.
set slew_corner [expr {"typical" in $corners ? "typical" : [lindex $corners 0]}]
set scene [list [sta::find_scene $slew_corner]]
set worst_slew 0.0
set worst_pin ""
dict for {pin times} $pins {
  set vertex [lindex [$pin vertices] 0]
  foreach rise_fall {rise fall} {
    set slew [$vertex slew_scenes_string $rise_fall $scene max 0 4]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "Clock slew at registers, %s: worst %.1f ps at %s" $slew_corner $worst_slew $worst_pin]

# WORST PATHS
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -scenes [lindex $corners 0] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes [lindex $corners end] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
