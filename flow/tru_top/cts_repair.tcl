set block [ord::get_db_block]

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK MEASURES
# Arrivals are taken at SS, midway between early and late, as sign-off takes
# them.
proc clock_arrival_at {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# The middle of a partition's own tree at SS, from its slow view, at the
# transition TRANSITION (ps) on its clock pin. The view's clock tree arcs are
# tables over that transition (flow/common/abstract.tcl), read here by linear
# interpolation, and beyond the table's ends along its end segments.
proc view_insertion {master transition} {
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
      if {![regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\)\\s*\\S\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\)" \
          $text -> index row]} {
        error "no $kind table in $path"
      }
      set xs [lmap x [split $index ,] {string trim $x}]
      set ys [lmap y [split $row ,] {string trim $y}]
      if {[llength $xs] < 2 || [llength $xs] != [llength $ys]} {
        error "$kind in $path: [llength $xs] transitions and [llength $ys] values"
      }
      set segment 0
      while {$segment < [llength $xs] - 2 && $transition > [lindex $xs [expr {$segment + 1}]]} {
        incr segment
      }
      lassign [lrange $xs $segment [expr {$segment + 1}]] x0 x1
      lassign [lrange $ys $segment [expr {$segment + 1}]] y0 y1
      lappend values [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "no slow view of $master in PARTITION_DIRS"
}

# Each root of the clock trunk with the mean arrival of the registers below it.
proc root_means {} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set root NULL
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [string match clock_*_root [$driver getName]]} {
        set root $driver
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$root eq "NULL"} {
      continue
    }
    foreach clock {clk_core clk_cfg} {
      set arrival [clock_arrival_at $pin $clock]
      if {$arrival ne ""} {
        dict lappend found [list [$root getName] $clock] $arrival
      }
    }
  }
  return [dict map {key values} $found {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# insert_buffer numbers the buffer and its net from one count, so the two
# names differ in more than the number: a net named as another instance
# cannot be written to Verilog or read from SPEF.
proc add_delay {load_pins count location name {cell BUFx4_ASAP7_75t_L}} {
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
  }
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ROOT BALANCE
# The partitions' registers hang a whole partition tree (about 250 ps at SS)
# below their pins, while the top's registers hang only a local tree below
# their roots, whose depth the tree builder sets by the number of registers.
# So the trunk's equal taps leave the top's registers early, by an amount that
# is known only now. The target is the latest partition's registers (pin plus
# the middle of the view's tree) or the latest of the top's roots, if later. Each tap first gets a chain of buffers in
# front of all its runs but the partition pin's, short of what its latest root
# allows, since the chain's last buffer drives the runs' wires. Then each root,
# and each partition pin, gets buffers in front until its registers meet the
# target, to within half a buffer. A pass times one buffer before the rest go
# in. The roots of clk_cfg are brought to their latest one alike, and the
# whole of clk_cfg is delayed at its pin further down. The target stays as
# first measured: taken again after each pass, it followed the latest root's
# overshoot from 697.2 to 767.8 ps in the run of 7b94735.
proc partition_targets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/clk_core]
      set transition [get_property $pin slew_max_rise]
      dict set found $inst [expr {[clock_arrival_at $pin clk_core] \
        + [view_insertion [[$inst getMaster] getName] $transition]}]
    }
  }
  return $found
}

# Each partition's trunk tap, the net that drives the run to its pin.
proc tap_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set first [$block findInst clock_pin_[$inst getName]_1]
      if {$first eq "NULL"} {
        error "no clock trunk run to [$inst getName]"
      }
      dict set found [[[$first findITerm A] getNet] getName] [$inst getName]
    }
  }
  return $found
}

# The trunk tap above a root, by its drivers.
proc tap_of {root taps} {
  set net [[[[ord::get_db_block] findInst $root] findITerm A] getNet]
  for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
    if {[dict exists $taps [$net getName]]} {
      return [dict get $taps [$net getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# The target is the latest of the partitions' registers and the top's own
# roots. The gated roots hang a gate and its driver below the feed that the
# other roots hang on, and buffers can only delay: in the run of 126c70c, with
# the partitions alone setting the target, the snoop queue's gated registers
# stayed 120 ps after the mean of 562 ps at SS.
proc core_target {means partitions} {
  set latest [dict values $partitions]
  dict for {key mean} $means {
    if {[lindex $key 1] eq "clk_core"} {
      lappend latest $mean
    }
  }
  return [tcl::mathfunc::max {*}$latest]
}

set means [root_means]
set partitions [partition_targets]
set target [core_target $means $partitions]
puts [format "Root balance: partitions' latest %.1f ps, target %.1f ps at SS" \
  [tcl::mathfunc::max {*}[dict values $partitions]] $target]
set order {}
dict for {key mean} $means {
  lappend order [list $key $mean]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $order] 0 4] {
  puts [format "Root balance: latest root %s %.1f ps" {*}$entry]
}
set step 20.0
set taps [tap_nets]
set room {}
dict for {key mean} $means {
  lassign $key name clock
  if {$clock eq "clk_core"} {
    set partition [tap_of $name $taps]
    set slack [expr {$target - $mean}]
    if {![dict exists $room $partition] || $slack < [dict get $room $partition]} {
      dict set room $partition $slack
    }
  }
}
set shared 0
dict for {partition slack} $room {
  set count [expr {int(floor($slack / $step)) - 1}]
  if {$partition eq "" || $count < 1} {
    continue
  }
  set tap [$block findNet [lindex [dict keys [dict filter $taps value $partition]] 0]]
  set loads {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_pin_* [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [location_of [$iterm getInst]]
    }
  }
  add_delay $loads [expr {$count - 1}] $location clock_tap_${partition}
  add_delay $loads 1 $location clock_tap_${partition} BUFx12f_ASAP7_75t_L
  incr shared $count
  puts [format "Root balance: %d buffers at the tap of %s, whose latest root has %.1f ps to the target" \
    $count $partition $slack]
}
estimate_parasitics -placement
puts [format "Root balance: target %.1f ps at SS, %d buffers shared at the taps" $target $shared]

for {set pass 0} {$pass < 3} {incr pass} {
  set means [root_means]
  set partitions [partition_targets]
  set cfg_target [tcl::mathfunc::max {*}[dict values [dict filter $means key {* clk_cfg}]]]
  set added 0
  dict for {key mean} $means {
    lassign $key name clock
    set count [expr {round((($clock eq "clk_core" ? $target : $cfg_target) - $mean) / $step)}]
    if {$pass == 0} {
      set count [expr {min($count, 1)}]
    }
    if {$count < 1} {
      continue
    }
    set root [$block findInst $name]
    add_delay [list [get_pins $name/A]] $count [location_of $root] $name
    incr added $count
  }
  dict for {inst arrival} $partitions {
    set count [expr {round(($target - $arrival) / $step)}]
    if {$pass == 0} {
      set count [expr {min($count, 1)}]
    }
    if {$count < 1} {
      continue
    }
    foreach iterm [[[$inst findITerm clk_core] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [location_of [$iterm getInst]]
      }
    }
    add_delay [list [get_pins [$inst getName]/clk_core]] $count $location [$inst getName]_clock
    incr added $count
  }
  estimate_parasitics -placement
  if {$pass == 0} {
    set before $means
    set after [root_means]
    set steps {}
    dict for {key mean} $after {
      if {[dict exists $before $key] && $mean - [dict get $before $key] > 5.0} {
        lappend steps [expr {$mean - [dict get $before $key]}]
      }
    }
    if {[llength $steps]} {
      set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
  }
  puts [format "Root balance pass %d: target %.1f ps at SS, %d buffers, %.1f ps a buffer" $pass $target $added $step]
  if {$added == 0} {
    break
  }
}
set core_means {}
dict for {key mean} [root_means] {
  if {[lindex $key 1] eq "clk_core"} {
    lappend core_means $mean
  }
}
puts [format "Roots of clk_core at SS: %d, register means %.1f to %.1f ps, target %.1f ps" \
  [llength $core_means] [tcl::mathfunc::min {*}$core_means] [tcl::mathfunc::max {*}$core_means] $target]

# CONFIGURATION CLOCK LATENCY
# clk_cfg has about a hundred registers at the west end, and its tree is much
# shorter than the trunk and partition tree of clk_core. The configuration
# copies and the status cross between the two as timed paths, so the
# difference would be skew on them. Buffers at the clk_cfg pin add the
# difference, to within half a buffer's delay at SS.
set core_arrival [mean_clock_arrival clk_core slow]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
puts [format "Mean clock arrival at SS: clk_core %.1f ps, clk_cfg %.1f ps" $core_arrival $cfg_arrival]
set cfg_net [[$block findBTerm clk_cfg] getNet]
set box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set location [list [ord::dbu_to_microns [expr {max([$box xMax], [$core_box xMin])}]] \
  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
proc delay_clk_cfg {location count} {
  set net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
      -buffer_name clkbuf_cfg_delay -net_name clk_cfg_delay
  }
  estimate_parasitics -placement
  return [mean_clock_arrival clk_cfg slow]
}

# One buffer gives the step, then the rest go in batches of at most ten. The
# first buffer also takes the pin's wire from the port's driver, so its step
# is read as at least 10 ps.
set before $cfg_arrival
set cfg_arrival [delay_clk_cfg $location 1]
set step [expr {max(10.0, $cfg_arrival - $before)}]
set count 1
while {$core_arrival - $cfg_arrival > $step / 2 && $count < 60} {
  set batch [expr {min(10, max(1, round(($core_arrival - $cfg_arrival) / $step)))}]
  set before $cfg_arrival
  set cfg_arrival [delay_clk_cfg $location $batch]
  set step [expr {max(10.0, ($cfg_arrival - $before) / $batch)}]
  incr count $batch
}
puts [format "clk_cfg after %d delay buffers: %.1f ps" $count $cfg_arrival]

# The delay chain of clk_cfg is all cell delay and the trunk of clk_core is
# partly wire, so balanced at SS, clk_cfg was 59 ps early at FF in sign-off at
# 4afd856, and 10 of its paths to clk_core missed hold there by up to 16.6 ps.
# Further buffers split that difference between the corners, since those paths
# have more than 300 ps of setup slack at SS.
set fast_offset [expr {[mean_clock_arrival clk_core fast] - [mean_clock_arrival clk_cfg fast]}]
set extra 0
while {$extra < 6} {
  set slow_offset [expr {[mean_clock_arrival clk_cfg slow] - [mean_clock_arrival clk_core slow]}]
  set fast_offset [expr {[mean_clock_arrival clk_core fast] - [mean_clock_arrival clk_cfg fast]}]
  if {$slow_offset >= $fast_offset} {
    break
  }
  delay_clk_cfg $location 1
  incr extra
}
puts [format "clk_cfg after %d more buffers: %.1f ps later than clk_core at SS, %.1f ps earlier at FF" \
  $extra $slow_offset $fast_offset]

# LEAF CHECK
# No leaf net may reach clock pins on both sides of a channel or in both bands.
set crossing [clock_trunk::crossing_leaf_nets]
puts "Leaf nets with clock pins across a channel or in both bands: [llength $crossing]"
if {[llength $crossing]} {
  error "Leaf nets across regions: [lrange $crossing 0 9]"
}

# TIMING CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which exists only
# now that the trees are built, so the SDC is read again. TOP_SDC_FILE keeps
# its path, since the flow unsets SDC_FILE by then.
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair on clk_cfg to clk_core paths works to 35 ps more uncertainty
# than the SDC's (5 ps and the allowed skew between the clocks), in the flow
# only: the routed trunk of clk_core came 21.5 ps later at FF than its global
# route estimate, and the delay chain of clk_cfg did not move, so 21 of these
# paths missed hold by up to 31.7 ps on the extracted routes of 901e38a. The
# written SDC of this stage carries it to global routing.
set_clock_uncertainty -hold [expr {40 + $clock_pair_skew}] -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# TIMING REPAIR
# The platform bars the HB delay cells together with the weak *xp* cells. The
# port and scan paths see 5% derates on the whole clock path at either end,
# and with the first build's tree hold repair with the platform's buffers
# alone reached its buffer limit (RSZ-0060) at 4,426, so it may use the HB
# cells.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
source $::env(LEVEL_DIR)/hold_refit.tcl
hold_refit::run $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
