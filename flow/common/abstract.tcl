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
