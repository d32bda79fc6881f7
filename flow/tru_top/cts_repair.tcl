set block [ord::get_db_block]

# CLOCK PORT BUFFERS
# Both clocks enter on the west edge, and the SDC's BUFx2 cannot drive the
# wire to the root of a tree that spans the strip within the slew limit. A
# buffer at each pin takes the wire instead.
foreach clock {clk_core clk_cfg} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $clock -location [list $pin_x $pin_y] \
    -buffer_name clkbuf_port_$clock -net_name ${clock}_tree
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF BALANCE
# The tree builder leaves the registers of clk_core spread over about 160 ps
# at SS, gated branches and the west end apart from the rest, and the scan
# hops and port registers between them miss hold by up to 180 ps at FF. Each
# leaf net whose registers arrive early is delayed by buffers at its root, so
# that it comes within half a buffer of the latest tenth of the registers. The
# buffers are the tree's own BUFx24, since the last one drives the whole leaf
# and a smaller one breaks the clock slew limit there.
proc register_latencies {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock slow]} {
      dict set found [[$iterm getInst] getName] [sta::time_sta_ui [dict get $times $clock slow]]
    }
  }
  return $found
}

set latencies [register_latencies clk_core]
set sorted [lsort -real [dict values $latencies]]
set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
set leaves {}
dict for {name latency} $latencies {
  dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $latency
}
set step 25.0
set delayed 0
set added 0
dict for {net values} $leaves {
  set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set count [expr {round(($target - $leaf_mean) / $step)}]
  if {$count < 1} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_leaf_delay -net_name [$net getName]_delay
  }
  incr delayed
  incr added $count
}
estimate_parasitics -placement
set sorted [lsort -real [dict values [register_latencies clk_core]]]
puts [format "Leaf balance of clk_core to %.1f ps at SS: %d leaves, %d buffers; registers now %.1f to %.1f ps" \
  $target $delayed $added [lindex $sorted 0] [lindex $sorted end]]

# PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, and the
# tree leaves some port registers up to 80 ps away from it, which breaks hold
# at those inputs at FF. A port register that is not behind a clock gate and
# lies more than 15 ps from the mean at SS is moved to the nearest free leaf of
# its clock whose registers lie within 10 ps of the mean.
proc leaf_of {iterm} {
  set net [$iterm getNet]
  set gated 0
  set walk $net
  for {set depth 0} {$depth < 100 && $walk ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$walk getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set walk [$input getNet]
  }
  return [list $net $gated]
}

set mean [mean_clock_arrival clk_core slow]
set latencies [register_latencies clk_core]
set leaves {}
dict for {name latency} $latencies {
  lassign [leaf_of [[$block findInst $name] findITerm CLK]] net gated
  if {!$gated} {
    dict lappend leaves [$net getName] $latency
  }
}
set targets {}
dict for {name values} $leaves {
  set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {abs($leaf_mean - $mean) <= 10.0} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend targets [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}

set moved 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk_core clk_cfg rst_core_n rst_cfg_n}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [lmap path [find_timing_paths -from $port -group_path_count 100 -endpoint_path_count 1] {get_property $path endpoint}]
  } else {
    set ends [lmap path [find_timing_paths -to $port -group_path_count 1] {get_property $path startpoint}]
  }
  foreach end $ends {
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $end]]]
    if {![dict exists $latencies $name]} {
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set latency [dict get $latencies $name]
    lassign [leaf_of $clock_pin] net gated
    if {$gated || abs($latency - $mean) <= 15.0} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach target $targets {
      lassign $target target_net target_x target_y
      set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $target_net $distance]
      }
    }
    if {$best ne {} && [lindex $best 0] ne $net} {
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      incr moved
    }
  }
}
estimate_parasitics -placement
puts [format "Port registers moved to leaves near the mean of clk_core (%.1f ps at SS): %d" $mean $moved]

# CONFIGURATION CLOCK LATENCY
# clk_cfg has about a hundred registers at the west end, and its tree is much
# shorter than that of clk_core, which spans the strip. The configuration copies
# and the status cross between the two as timed paths, so the difference would
# be skew on them. Buffers at the root of clk_cfg add the difference, to within
# half a buffer's delay at SS.
set core_arrival [mean_clock_arrival clk_core slow]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
puts [format "Mean clock arrival at SS: clk_core %.1f ps, clk_cfg %.1f ps" $core_arrival $cfg_arrival]
set port_net [[$block findBTerm clk_cfg] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]
lassign [$port_buffer getLocation] root_x root_y
proc delay_clk_cfg {root_net location count} {
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -location $location \
      -buffer_name clkbuf_cfg_delay -net_name clk_cfg_delay
  }
  estimate_parasitics -placement
  return [mean_clock_arrival clk_cfg slow]
}

# One buffer gives the step, then the rest go in a few batches.
set location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
set before $cfg_arrival
set cfg_arrival [delay_clk_cfg $root_net $location 1]
set step [expr {$cfg_arrival - $before}]
set count 1
while {$core_arrival - $cfg_arrival > $step / 2 && $count < 80} {
  set batch [expr {max(1, round(($core_arrival - $cfg_arrival) / $step))}]
  set before $cfg_arrival
  set cfg_arrival [delay_clk_cfg $root_net $location $batch]
  set step [expr {($cfg_arrival - $before) / $batch}]
  incr count $batch
}
puts [format "clk_cfg after %d delay buffers: %.1f ps" $count $cfg_arrival]

# TIMING CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which exists only
# now that the trees are built, so the SDC is read again. TOP_SDC_FILE keeps
# its path, since the flow unsets SDC_FILE by then.
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCKS
# The tree builder balances each partition's clock pin by the insertion delay
# in its view, but lands the top's registers later than the partitions' own,
# which shows as hold misses on every partition output at FF. Each partition
# pin gets buffers until the pin's arrival plus the middle of the view's
# insertion delay (its min and max clock tree paths at SS) meets the mean of
# the top's registers.
proc view_insertion {master} {
  foreach dir $::env(PARTITION_DIRS) {
    set path $dir/${master}_slow.lib
    if {![file exists $path]} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "no slow view of $master in PARTITION_DIRS"
}

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

set mean [mean_clock_arrival clk_core slow]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk_core]
  set insertion [view_insertion [[$inst getMaster] getName]]
  set arrival [pin_arrival $pin]
  set added 0
  set box [[$inst findITerm clk_core] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - 1080}]]]
  set step 25.0
  while {$mean - $arrival - $insertion > $step / 2 && $added < 20} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$inst findITerm clk_core] getNet] getName] \
      -load_pins [list $pin] -location $location -buffer_name clkbuf_partition_delay -net_name ${name}_clk_core
    incr added
    estimate_parasitics -placement
    set before $arrival
    set arrival [pin_arrival $pin]
    set step [expr {max(5.0, $arrival - $before)}]
  }
  puts [format "Clock at %s: %.1f ps at SS after %d buffers, insertion %.1f ps, top mean %.1f ps" \
    [get_full_name $pin] $arrival $added $insertion $mean]
}

# TIMING REPAIR
# The platform bars the HB delay cells together with the weak *xp* cells. The
# port and scan paths see 5% derates on about 740 ps of clock path at either
# end, and hold repair with the platform's buffers alone reached its buffer
# limit (RSZ-0060) at 4,426, so it may use the HB cells.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
source $::env(LEVEL_DIR)/hold_refit.tcl
hold_refit::run $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
