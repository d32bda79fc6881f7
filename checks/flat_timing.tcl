set failed {}

proc item {name passed figure} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
  if {!$passed} {
    lappend ::failed $name
  }
}

proc finish {} {
  if {[llength $::failed]} {
    puts "FLAT TIMING FAIL $::mode $::corner: [join $::failed {, }]"
    exit 1
  }
  puts "FLAT TIMING PASS $::mode $::corner"
  exit 0
}

proc stop {name message} {
  item $name 0 $message
  finish
}

proc picoseconds {value} {
  format %+.1f $value
}

# Text that a report command prints, for parsing.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# INPUTS
# sta takes no arguments after its script, so they come from the environment.
set mode ""
set corner ""
foreach name {FLAT_MODE FLAT_CORNER FLAT_NETLISTS FLAT_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "usage: FLAT_MODE=func|shift FLAT_CORNER=SS|FF FLAT_SDC=TOP_SDC\
      FLAT_NETLISTS='TOP.v TX.v BANK.v' \[FLAT_SPEF='tru_top=TOP.spef tru_tx=TX.spef tru_bank=BANK.spef'\]\
      \[FLAT_DIR=FOLDER\]\
      sta -no_splash -threads 4 -exit checks/flat_timing.tcl"
    stop inputs "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)
set sdc $::env(FLAT_SDC)
if {$mode ni {func shift}} {
  stop inputs "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  stop inputs "unknown corner $corner"
}
# Folder of the SDC as read
set output_dir [file normalize [file dirname [info script]]/../build/checks/flat_timing]
if {[info exists ::env(FLAT_DIR)] && $::env(FLAT_DIR) ne ""} {
  set output_dir [file normalize $::env(FLAT_DIR)]
}
set spef_of {}
if {[info exists ::env(FLAT_SPEF)]} {
  foreach word $::env(FLAT_SPEF) {
    if {![regexp {^(\w+)=(.+)$} $word -> level file] || $level ni {tru_top tru_tx tru_bank}} {
      stop inputs "FLAT_SPEF entry $word is not LEVEL=FILE with LEVEL one of tru_top, tru_tx, tru_bank"
    }
    dict set spef_of $level $file
  }
}
foreach file [concat $netlists [list $sdc] [dict values $spef_of]] {
  if {![file isfile $file]} {
    stop inputs "missing $file"
  }
}

if {[catch {

# LIBRARIES
# The kit gives its SRAM and register file macros a typical view only, which
# stands in at both corners, so paths through them are estimates.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
# Kit warning: the SIMPLE libraries give some cells timing groups on their outputs.
suppress_msg 1212
foreach flavor {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}

# The kit's clock gates give CLK to GCLK an unconditional arc and a falling
# one under ENA + !ENA*SE. With scan_en held at 1 that condition is true, so
# the timer drops the unconditional arc as the default one, and no rising
# clock edge passes a clock gate in shift mode. Copies of the sequential
# libraries without that condition are read instead.
set liberty_dir [file normalize [file dirname [info script]]/../build/checks/flat_timing/liberty]
file mkdir $liberty_dir
set patched {}
foreach library $libraries {
  if {![string match *_SEQ_* $library]} {
    lappend patched $library
    continue
  }
  if {![file isfile $library]} {
    stop libraries "missing $library"
  }
  set source [open $library]
  set text [read $source]
  close $source
  set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$count == 0} {
    stop libraries "no clock gate condition found in $library"
  }
  # Sessions of other modes may read the same copy, so it is renamed into place whole.
  set copy $liberty_dir/[file tail $library]
  set target [open $copy.[pid] w]
  puts -nonewline $target $text
  close $target
  file rename -force $copy.[pid] $copy
  lappend patched $copy
}
set libraries $patched
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    stop libraries "missing $library"
  }
  read_liberty $library
}

# NETLISTS
# Every partition must come from its own netlist. A partition that links to
# nothing, or to a Liberty view, would hide the paths inside it.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design tru_top
set partitions {}
set problems {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {$master ni {tru_tx tru_bank}} {
    continue
  }
  set name [get_full_name $instance]
  if {![get_property $instance is_hierarchical]} {
    lappend problems "$name ($master) is not linked to a netlist"
    continue
  }
  dict set partitions $name $master
}
set expected {u_tx tru_tx u_bank0 tru_bank u_bank1 tru_bank u_bank2 tru_bank u_bank3 tru_bank}
foreach {name master} $expected {
  if {![dict exists $partitions $name] && [lsearch -glob $problems "$name *"] < 0} {
    lappend problems "$name ($master) is missing"
  }
}
set leaf_cells [llength [get_cells -hierarchical * -filter "is_hierarchical==0"]]
set figure "[dict size $partitions] of 5 partitions linked from netlists, $leaf_cells leaf cells in all"
if {[llength $problems]} {
  append figure "; [join $problems {; }]"
}
item hierarchy [expr {![llength $problems]}] $figure

# PARASITICS
# A partition's SPEF is read once for each of its copies, under its instance.
set missing {}
foreach level {tru_top tru_tx tru_bank} {
  if {![dict exists $spef_of $level]} {
    lappend missing $level
    continue
  }
  set file [dict get $spef_of $level]
  if {$level eq "tru_top"} {
    read_spef $file
    continue
  }
  dict for {name master} $partitions {
    if {$master eq $level} {
      read_spef -path $name $file
    }
  }
}
if {[dict size $spef_of] == 0} {
  set clocks ideal
  item parasitics 0 "no SPEF given: the placed netlists are timed with no wire parasitics\
    and ideal clocks, so no slack below is a sign-off figure"
} elseif {[llength $missing]} {
  set clocks ideal
  item parasitics 0 "no SPEF for [join $missing {, }]; clocks are left ideal"
} else {
  set clocks propagated

  # Drivers of nets that nothing loads (unused inputs, open macro outputs)
  # carry no parasitics and are left out.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
        $text -> unannotated unannotated_list partial partial_list]} {
    item parasitics 0 "report_parasitic_annotation printed no driver counts: [string range [string trim $text] 0 200]"
  } else {
    set loaded {}
    set unloaded 0
    foreach name [concat $unannotated_list $partial_list] {
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set net [get_nets -quiet $name]
      }
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
      if {$loads} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    set figure "[dict size $spef_of] SPEF files read, [llength $loaded] loaded drivers unannotated or partly\
      ($unannotated and $partial of all drivers, $unloaded of them driving no load)"
    if {[llength $loaded]} {
      append figure ", for example [join [lrange $loaded 0 3] {, }]"
    }
    item parasitics [expr {![llength $loaded]}] $figure
  }
}

# CONSTRAINTS
# The top's SDC, as its own sign-off reads it, with the mode and corner that it
# reads from the environment.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "timing $mode at $corner with $clocks clocks"

# BUDGET REFERENCE
# The port budgets count from the register nearest the mean clock arrival,
# chosen among every register that the session sees. Flat, that takes in the
# partitions' own registers, which the top's run with views does not see, so
# the pins are printed beside the SDC as read here.
set effective $output_dir/${mode}_$corner.sdc
file mkdir [file dirname $effective]
write_sdc -no_timestamp $effective
set source [open $effective]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
close $source
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  puts "budget reference: $pin"
}

set text [captured {check_setup -no_clock -unconstrained_endpoints}]
set unclocked 0
set unconstrained 0
regexp {There (?:is|are) (\d+) unclocked} $text -> unclocked
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
if {[regexp -all {unclocked|unconstrained} $text] > 0 && $unclocked == 0 && $unconstrained == 0} {
  item constrained 0 "check_setup printed what could not be read: [string trim $text]"
} else {
  item constrained [expr {$unclocked == 0 && $unconstrained == 0}] \
    "$unclocked unclocked register pins, $unconstrained unconstrained endpoints"
}

# SLACK
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e20} {
    item $check/$mode/$corner 0 "no constrained path"
    continue
  }
  item $check/$mode/$corner [expr {$worst >= 0}] \
    "WNS [picoseconds $worst] ps, TNS [picoseconds $total] ps"
}

# ORDERED HEAD ADVANCE
# The head pointer, through the done flags and the pop, to the next pointer is
# a loop that must close in one cycle of clk_core. The capture cycle is the
# required time less the capture clock's network delay; beyond one and a half
# periods, an exception has made it a multicycle path.
if {$mode eq "func"} {
  set starts {}
  set ends {}
  foreach cell [get_cells -quiet u_release_scheduler.order_*] {
    if {[regexp {^u_release_scheduler\.order_(head|head_plus_one|done)\[\d+\]} [get_full_name $cell] -> kind]} {
      if {$kind ne "head_plus_one"} {
        lappend starts $cell
      }
      if {$kind ne "done"} {
        lappend ends $cell
      }
    }
  }
  set ends_found [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {![llength $starts] || ![llength $ends] || ![llength $ends_found]} {
    item "head advance/$mode/$corner" 0 \
      "no timed path from [llength $starts] head and done flops to [llength $ends] head flops"
  } else {
    set path_end [lindex $ends_found 0]
    set worst [get_property $path_end slack]
    set period [get_property [get_clocks clk_core] period]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set capture_delay [sta::time_sta_ui [$path_end target_clk_delay]]
    set cycle [expr {$required - $capture_delay}]
    set cells [llength [lsearch -all -regexp [lmap pin [[$path_end path] pins] {get_property $pin direction}] output]]
    item "head advance/$mode/$corner" [expr {$worst >= 0 && $cycle < 1.5 * $period}] \
      "worst [picoseconds $worst] ps against a required time of [format %.1f $required] ps\
      ([format %.1f $cycle] ps after the capture clock's [format %.1f $capture_delay] ps) in a\
      [format %.0f $period] ps cycle, $cells cell outputs,\
      [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
  }
}

# CLOCK AT THE PORT REGISTERS
# Each level's run balances its own tree to its own mean, and the top balances
# a partition by the insertion delay in its view; only the flat netlists show
# where the levels' port registers really land. The port registers are the
# registers and macros whose paths start or end at a partition pin, on both
# sides of it, clock gates aside. Their clock arrival is reported by level, with the spread from
# the mean of them all, judged against 5% of the clock period, the share that
# the sign-off clocks check allows each level's own port registers.
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_cells -quiet -of_objects $pin]
    # A clock gate's enable is timed against its clock pin, which sits
    # earlier in the tree than any register's: it is no port register.
    if {$instance eq "" || [string match ICG* [get_property $instance ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $instance -filter "direction==input"] {
      if {[regexp {/(CLK|clk)$} [get_full_name $clock_pin]]} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

if {$clocks eq "propagated" && $mode eq "func"} {
  set port_clock_pins {}
  dict for {name master} $partitions {
    set boundary {}
    foreach pin [get_pins $name/*] {
      if {![regexp {/(clk_\w+|scan_\w+|test_mode)$} [get_full_name $pin]]} {
        lappend boundary $pin
      }
    }
    foreach path_end [find_timing_paths -through $boundary -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {[$end is_top_level_port]} {
          continue
        }
        foreach clock_pin [clock_pins_of [list $end]] {
          dict set port_clock_pins $clock_pin 1
        }
      }
    }
  }
  set by_level {}
  set all {}
  set other_clock 0
  set named {}
  foreach clock_pin [dict keys $port_clock_pins] {
    # clk_core's registers alone: clk_cfg's are balanced to its mean at the
    # top's root, and judged apart by each level's own run.
    set names [lmap clock [get_property [get_pins $clock_pin] clocks] {get_name $clock}]
    if {"clk_core" ni $names} {
      incr other_clock
      continue
    }
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      continue
    }
    set level top
    regexp {^(u_tx|u_bank\d)/} $clock_pin -> level
    dict lappend by_level $level $arrival
    lappend all $arrival
    lappend named [list $clock_pin $arrival]
  }
  if {[llength $all] == 0} {
    item "port clock/$corner" 0 "no clocked register found at a partition pin"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set period [get_property [get_clocks clk_core] period]
    set allowed [expr {0.05 * $period}]
    foreach level [lsort [dict keys $by_level]] {
      set values [dict get $by_level $level]
      set level_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      puts [format "     %-8s %5d port registers, arrival %.1f to %.1f ps, mean %.1f ps (%+.1f ps from the mean of all)" \
        $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $level_mean [expr {$level_mean - $mean}]]
    }
    set named [lsort -real -index 1 $named]
    foreach entry [concat [lrange $named 0 2] [lrange $named end-2 end]] {
      puts [format "     %+7.1f ps  %s" [expr {[lindex $entry 1] - $mean}] [lindex $entry 0]]
    }
    set low [expr {[tcl::mathfunc::min {*}$all] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$all] - $mean}]
    item "port clock/$corner" [expr {-$low <= $allowed && $high <= $allowed}] \
      "[llength $all] port registers of all levels at a mean clock arrival of [format %.1f $mean] ps,\
      [picoseconds $low] to [picoseconds $high] ps from it (skew [format %.1f [expr {$high - $low}]] ps),\
      against +/-[format %.1f $allowed] ps; $other_clock registers of other clocks left out"
  }
}

# PATHS ACROSS PARTITION BOUNDARIES
# The top's own sign-off sees each partition as its abstract, so the paths
# through a partition's pins are timed here from register to register.
set shown 3
dict for {name master} $partitions {
  set boundary [get_pins $name/*]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side \
      -group_path_count $shown -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      item "$check across $name/$mode/$corner" 0 "no timed path through the boundary of $name"
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    item "$check across $name/$mode/$corner" [expr {$worst >= 0}] \
      "worst [picoseconds $worst] ps over the paths through the pins of $name ($master)"
    foreach path_end $ends {
      puts [format "     %9s ps  %s -> %s" [picoseconds [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

} message]} {
  stop session "sta stopped: $message"
}
finish
