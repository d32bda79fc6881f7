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
# write_timing_model gives each check arc and the clock tree arcs one figure,
# and each clock-to-output arc a table over the output load alone, all at the
# transitions that this session's ports have: none, as the SDC sets none. The
# top drives the data pins far slower (up to its limit) and the clock pin at
# some 10 to 20 ps, and a slow transition delays the first cells inside, above
# all a hold cell ahead of an input buffer. So the view is written at several
# clock transitions, and its arcs become tables over the clock pin's
# transition, and the check arcs over the data pin's transition too.
set corner [lindex $::env(CORNERS) 0]
set view $out_dir/$::env(DESIGN_NAME)_$corner.lib
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set clock_ports [get_ports [lsort -unique $clock_ports]]
set data_ports [all_inputs -no_clocks]
set clock_transitions {0 10 20 40}
set data_transitions {0 25 50 75 100 150 200}
set_clock_latency -source 0 [all_clocks]
set models {}
foreach transition $clock_transitions {
  set_input_transition $transition $clock_ports
  set model $out_dir/$::env(DESIGN_NAME)_${corner}_clock_$transition.lib
  write_timing_model -scene $corner $model
  lappend models $model
}
set_input_transition 0 $clock_ports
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
# hold. The same search, derated, at each data transition gives what that
# transition adds to the port's worst path. Paths are searched only once
# every model is written, because a search ahead of write_timing_model changed
# the view's clock-to-output (12 ps at SS).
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

# Derated margins at each clock transition (data pins at 0), then at each data
# transition (clock pin at 0), then nominal margins at each clock transition.
foreach transition $clock_transitions {
  set_input_transition $transition $clock_ports
  dict set ::derated_clock $transition [check_margins]
}
set_input_transition 0 $clock_ports
foreach transition $data_transitions {
  if {$transition == 0} {
    dict set ::derated_data 0 [dict get $::derated_clock 0]
    continue
  }
  set_input_transition $transition $data_ports
  dict set ::derated_data $transition [check_margins]
}
set_input_transition 0 $data_ports
unset_timing_derate
foreach transition $clock_transitions {
  set_input_transition $transition $clock_ports
  dict set ::nominal_clock $transition [check_margins]
}
set_input_transition 0 $clock_ports

# A check arc at data transition D and clock transition C is the model's own
# figure at C, moved by the derate at C and by what D adds, derated, to the
# port's worst path. Every key must have a margin at every transition.
proc check_value {figures column key data clock} {
  set value [lindex $figures $column]
  foreach {table transition} [list $::derated_clock $clock $::nominal_clock $clock \
      $::derated_data $data $::derated_data 0] {
    if {![dict exists $table $transition $key]} {
      error "no margin for [join $key /] at $transition ps"
    }
  }
  return [expr {$value + [dict get $::derated_clock $clock $key] - [dict get $::nominal_clock $clock $key] \
    + [dict get $::derated_data $data $key] - [dict get $::derated_data 0 $key]}]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

proc numbers {line} {
  set quoted [regexp -all -inline {"[^"]*"} $line]
  if {[llength $quoted] != 1} {
    error "expected one row of values in: $line"
  }
  return [lmap value [split [string trim [lindex $quoted 0] \"] ,] {string trim $value}]
}

proc row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# The models differ only in their figures: line for line, the first model's
# structure is kept and each table takes its rows from every model.
set tables [lmap model $models {read_lines $model}]
set base [lindex $tables 0]
foreach table $tables model $models {
  if {[llength $table] != [llength $base]} {
    error "$model has [llength $table] lines, [lindex $models 0] [llength $base]"
  }
}
set clock_index "index_1(\"[join $clock_transitions {, }]\");"
set data_index "index_1(\"[join $data_transitions {, }]\");"
set patched {}
set checks 0
set delays 0
set trees 0
set pin ""
set related ""
set side ""
set transition ""
set kind ""
set load_index ""
for {set i 0} {$i < [llength $base]} {incr i} {
  set line [lindex $base $i]
  set column [lmap table $tables {lindex $table $i}]
  set indent [lindex [regexp -inline {^\s*} $line] 0]
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend patched \
      "${indent}lu_table_template(view_check) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  variable_2 : related_pin_transition;" \
      "${indent}  $data_index" \
      "${indent}  index_2(\"[join $clock_transitions {, }]\");" \
      "${indent}\}" \
      "${indent}lu_table_template(view_tree) \{" \
      "${indent}  variable_1 : input_net_transition;" \
      "${indent}  $clock_index" \
      "${indent}\}"
    set kind template
  } elseif {$kind eq "template"} {
    if {[regexp {^\s*index_1\((.*)\);} $line -> loads]} {
      set load_index $loads
    } elseif {[regexp {^\s*\}} $line]} {
      lappend patched $line \
        "${indent}lu_table_template(view_delay) \{" \
        "${indent}  variable_1 : input_net_transition;" \
        "${indent}  variable_2 : total_output_net_capacitance;" \
        "${indent}  $clock_index" \
        "${indent}  index_2($load_index);" \
        "${indent}\}"
      set kind ""
      continue
    }
  }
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
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path} $line]} {
    set side tree
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set side delay
  }
  if {$side in {max min} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent transition]} {
    lappend patched "${indent}${transition}_constraint(view_check) \{"
    set kind check
    continue
  }
  if {$side eq "tree" && [regexp {^(\s*)(cell_rise|cell_fall)\(scalar\)\s*\{} $line -> indent name]} {
    lappend patched "${indent}${name}(view_tree) \{"
    set kind tree
    continue
  }
  if {$side eq "delay" && [regexp {^(\s*)(\w+)\(template_1\)\s*\{} $line -> indent name]} {
    lappend patched "${indent}${name}(view_delay) \{"
    set kind delay
    continue
  }
  if {$kind eq "delay" && [string match *index_1(* $line]} {
    lappend patched "${indent}$clock_index" "${indent}index_2([lindex [regexp -inline {index_1\((.*)\);} $line] 1]);"
    continue
  }
  if {$kind ne "" && $kind ne "template" && [string match *values(* $line]} {
    set figures [lmap entry $column {numbers $entry}]
    if {$kind eq "check"} {
      set key [list $pin $related $side $transition]
      set scalars [lmap entry $figures {lindex $entry 0}]
      set rows {}
      foreach data $data_transitions {
        set values {}
        for {set j 0} {$j < [llength $clock_transitions]} {incr j} {
          lappend values [check_value $scalars $j $key $data [lindex $clock_transitions $j]]
        }
        lappend rows [row $values]
      }
      lappend patched "${indent}$data_index" "${indent}index_2(\"[join $clock_transitions {, }]\");"
      incr checks
    } elseif {$kind eq "tree"} {
      set rows [list [row [lmap entry $figures {lindex $entry 0}]]]
      lappend patched "${indent}$clock_index"
      incr trees
    } else {
      set rows [lmap entry $figures {row $entry}]
      incr delays
    }
    lappend patched "${indent}values([join $rows ", \\\n${indent}       "]);"
    set kind ""
    continue
  }
  lappend patched $line
}
set file [open $view w]
puts -nonewline $file [join $patched "\n"]
close $file
foreach model $models {
  file delete $model
}
puts "View tables: $checks check arcs over [llength $data_transitions] data and\
  [llength $clock_transitions] clock transitions, $delays delay tables and $trees\
  clock tree figures over the clock transitions"
if {$checks == 0 || $delays == 0} {
  error "$view has no check arc or no delay table"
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
