# Run once for each corner, with CORNERS naming that corner alone and
# SDC_DRIVING_CELL empty: with several corners loaded the fast view takes the
# slow clock-to-output, and a driving cell on the clock port would be counted
# into every arc.
#
# ABSTRACT_FROM=place writes the views of the placed database instead, with
# placement parasitics, into ABSTRACT_DIR. CI's top synthesis reads those, so
# that CI routes nothing; the top's layout always reads the routed views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set from [expr {[info exists ::env(ABSTRACT_FROM)] ? $::env(ABSTRACT_FROM) : "final"}]
set out_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
if {$from eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb

  # The port delays count from the registers' mean arrival, so the SDC is read
  # with the extracted parasitics in place, and these are read again after it,
  # since its set_load is timed wrongly until then.
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$from eq "place"} {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "ABSTRACT_FROM is $from; it must be final or place"
}
file mkdir $out_dir
set block [ord::get_db_block]

# VIEWS
set corner [lindex $::env(CORNERS) 0]
set view $out_dir/$::env(DESIGN_NAME)_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}

# DERATE OF THE CHECK ARCS
# write_timing_model leaves out set_timing_derate: views written with and
# without the SDC's derates are equal. The top's derate reaches the view's
# delay arcs, which it reads as cell delays, but not its setup and hold arcs,
# which are timing checks. So the delay arcs stay nominal, and each check arc
# is moved by what the derate changes in its port's worst path inside the
# block: the data path late and the tree early for setup, the reverse for
# hold. Paths are searched only once the view is written, because a search
# ahead of write_timing_model changed the view's clock-to-output (12 ps at SS).
proc check_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach transition {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$path_end is_check] || [$path_end target_clk] eq "NULL"} {
            continue
          }
          set start [get_property [lindex [get_property $path_end points] 0] arrival]
          set inside [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
          set capture [sta::time_sta_ui [expr {[$path_end target_clk_delay] + [$path_end margin]}]]
          set margin [expr {$side eq "max" ? $inside - $capture : $capture - $inside}]
          set clock_port [get_full_name [lindex [get_property [$path_end target_clk] sources] 0]]
          set key [list [get_full_name $port] $clock_port $side $transition]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

set derated [check_margins]
unset_timing_derate
set nominal [check_margins]

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set checks 0
set moved 0
set largest 0.0
set patched {}
set pin ""
set related ""
set side ""
set transition ""
set in_values 0
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set side ""
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (setup|recovery)_} $line]} {
    set side max
  } elseif {[regexp {^\s*timing_type : (hold|removal)_} $line]} {
    set side min
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
  } elseif {[regexp {^\s*(cell|rise|fall)_\w+\(} $line]} {
    set transition ""
  }
  if {$side ne "" && $transition ne "" && [string match *values(* $line]} {
    set in_values 1
  }
  if {$in_values} {
    incr checks
    set key [list $pin $related $side $transition]
    if {[dict exists $derated $key] && [dict exists $nominal $key]} {
      set shift [expr {[dict get $derated $key] - [dict get $nominal $key]}]
      set numbers {}
      foreach quoted [regexp -all -inline {"[^"]*"} $line] {
        set values [lmap value [split [string trim $quoted \"] ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        lappend numbers $quoted "\"[join $values ,]\""
      }
      set line [string map $numbers $line]
      incr moved
      set largest [expr {max($largest, abs($shift))}]
    }
    if {[string match *)\;* $line]} {
      set in_values 0
      set transition ""
    }
  }
  lappend patched $line
}
set file [open $view w]
puts -nonewline $file [join $patched "\n"]
close $file
puts "Check tables moved by the derate: $moved of $checks, at most [format %.1f $largest] ps"
if {$checks > 0 && $moved == 0} {
  error "no check arc of $view was moved by the derate"
}

# CONSTANT OUTPUTS
# An output that a tie cell drives, through buffers at most, has no arc in the
# view, and the top would read it as an unclocked start point. The view gives
# such a pin the tie's value as its function, so that the top propagates it as
# a constant.
set constants {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  set value ""
  while {$net ne "NULL" && $value eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      set value 0
    } elseif {[string match TIEHI* $master]} {
      set value 1
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$value ne ""} {
    dict set constants [$port getName] $value
  }
}

set file [open $view]
set text [read $file]
close $file
dict for {pin value} $constants {
  set text [string map [list "pin(\"$pin\") \{" "pin(\"$pin\") \{\n      function : \"$value\";"] $text]
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "Constant outputs in the view: [dict size $constants]"
