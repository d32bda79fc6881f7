# THRESHOLD VOLTAGE SWAPS ON A ROUTED DATABASE
# Procedures that change only the flavor of standard cells (R, L, SL), whose
# cells in the kit have the same outline and pins in every flavor, so that no
# cell moves and no wire changes: the routes and the extracted parasitics
# stay valid, and the timing after a swap is exact on them. Used by the top's
# final stage (flow/tru_top/vt_eco.tcl).
#
# Each procedure takes the block and returns or prints what it changed. A
# swap is kept only where the figure it aims at improves and the other
# figures stay within their bounds; otherwise it is undone.
namespace eval vt_swap {
  variable order {R L SL}
  variable swaps {}
}

# The base name and flavor of a kit cell, or {} for any other master.
proc vt_swap::flavor {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavor]} {
    return [list $base $flavor]
  }
  return {}
}

# Whether an instance may change flavor: a logic cell or data buffer that is
# placed, not sequential, not a tap or fill, and on no clock net.
proc vt_swap::swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]
      || [string match ICG* $name] || [llength [flavor $name]] == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Swaps an instance one flavor step (faster or slower) and returns its old
# master, or {} where no such step exists.
proc vt_swap::step {inst direction} {
  variable order
  set master [$inst getMaster]
  lassign [flavor [$master getName]] base flavor
  set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return {}
  }
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$new eq "NULL" || [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
    return {}
  }
  if {![$inst swapMaster $new]} {
    error "VT swap: swapMaster failed on [$inst getName] to [$new getName]"
  }
  return $master
}

proc vt_swap::undo {inst master} {
  if {![$inst swapMaster $master]} {
    error "VT swap: could not restore [$inst getName] to [$master getName]"
  }
}

# The worst slack of a kind (max or min) at a scene, in ps.
proc vt_swap::worst {kind scene} {
  set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    error "VT swap: no $kind path at $scene"
  }
  return [get_property $path slack]
}

# The instances whose outputs lie on a path end's data path.
proc vt_swap::path_insts {block path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && $inst ne "" && [swappable $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

# The path ends of a search, read at once into a list of {pin slack insts}
# (the pin as an object, since names with brackets would be patterns), as a
# path end lives only until the next search or netlist change.
proc vt_swap::ends {block args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args] {
    lappend found [list [$path_end pin] [get_property $path_end slack] [path_insts $block $path_end]]
  }
  return $found
}

# The slack of the worst path of a kind into one pin object.
proc vt_swap::end_slack {kind scene pin} {
  return [get_property [lindex [find_timing_paths -path_delay $kind -scenes $scene -to $pin -sort_by_slack] 0] slack]
}

# Input pins whose slew exceeds a target (ps) at any loaded corner, as a dict
# of net name to worst slew.
proc vt_swap::slow_nets {block target} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $target} {
        if {![dict exists $nets [$net getName]] || $slew > [dict get $nets [$net getName]]} {
          dict set nets [$net getName] $slew
        }
      }
    }
  }
  return $nets
}

# SLEW
# Each net with an input over the target gets a faster driver, up to SL,
# while hold at every scene stays at least hold_floor (ps) or where it was.
proc vt_swap::repair_slew {block target hold_scenes hold_floor} {
  set changed 0
  for {set round 1} {$round <= 2} {incr round} {
    set nets [slow_nets $block $target]
    puts [format "VT swap, slew round %d: %d nets with inputs over %.0f ps" $round [dict size $nets] $target]
    set tried {}
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [swappable [$iterm getInst]]} {
          set inst [$iterm getInst]
          set old [step $inst faster]
          if {$old ne ""} {
            lappend tried [list $inst $old]
          }
        }
      }
    }
    if {[llength $tried] == 0} {
      break
    }
    # Hold is judged on the whole round; where it falls under the floor, the
    # round's swaps on the failing paths are undone.
    foreach scene $hold_scenes {
      foreach end [ends $block -path_delay min -scenes $scene -sort_by_slack \
                     -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor] {
        foreach inst [lindex $end 2] {
          set index [lsearch -index 0 $tried $inst]
          if {$index >= 0} {
            undo $inst [lindex $tried $index 1]
            set tried [lreplace $tried $index $index]
          }
        }
      }
    }
    incr changed [llength $tried]
    puts "VT swap, slew round $round: [llength $tried] drivers made faster"
  }
  return $changed
}

# SETUP
# Each path end under the margin at the setup scene gets its data path's
# cells one step faster; the swaps stay where the end's slack improves and
# hold at every hold scene stays at least hold_floor or where it was.
proc vt_swap::repair_setup {block scene margin hold_scenes hold_floor} {
  set changed 0
  for {set round 1} {$round <= 3} {incr round} {
    set found [ends $block -path_delay max -scenes $scene -sort_by_slack \
                 -group_path_count 300 -endpoint_path_count 1 -slack_max $margin]
    puts [format "VT swap, setup round %d: %d ends under %.1f ps at %s, worst %.1f ps" \
      $round [llength $found] $margin $scene [worst max $scene]]
    if {[llength $found] == 0} {
      break
    }
    set kept 0
    foreach end $found {
      lassign $end pin before insts
      set holds {}
      foreach hold_scene $hold_scenes {
        lappend holds [worst min $hold_scene]
      }
      set tried {}
      foreach inst $insts {
        set old [step $inst faster]
        if {$old ne ""} {
          lappend tried [list $inst $old]
        }
      }
      if {[llength $tried] == 0} {
        continue
      }
      set after [end_slack max $scene $pin]
      set ok [expr {$after > $before}]
      foreach hold_scene $hold_scenes hold_before $holds {
        set hold [worst min $hold_scene]
        if {$hold < min($hold_before, $hold_floor)} {
          set ok 0
        }
      }
      if {$ok} {
        incr kept [llength $tried]
      } else {
        foreach pair $tried {
          undo {*}$pair
        }
      }
    }
    incr changed $kept
    puts "VT swap, setup round $round: $kept cells made faster"
    if {$kept == 0} {
      break
    }
  }
  return $changed
}

# HOLD
# Each path end under the margin at a hold scene gets its data path's cells
# one step slower, one cell at a time from the end; a swap stays where the
# end's hold slack improves and setup at the setup scene stays at least
# setup_floor or where it was.
proc vt_swap::repair_hold {block hold_scenes margin setup_scene setup_floor} {
  set changed 0
  foreach scene $hold_scenes {
    set found [ends $block -path_delay min -scenes $scene -sort_by_slack \
                 -group_path_count 300 -endpoint_path_count 1 -slack_max $margin]
    puts [format "VT swap, hold at %s: %d ends under %.1f ps, worst %.1f ps" $scene [llength $found] $margin [worst min $scene]]
    foreach end $found {
      lassign $end pin slack insts
      foreach inst [lreverse $insts] {
        set before [end_slack min $scene $pin]
        if {$before >= $margin} {
          break
        }
        set setup_before [worst max $setup_scene]
        set old [step $inst slower]
        if {$old eq ""} {
          continue
        }
        set after [end_slack min $scene $pin]
        set setup [worst max $setup_scene]
        if {$after > $before && $setup >= min($setup_before, $setup_floor)} {
          incr changed
        } else {
          undo $inst $old
        }
      }
    }
  }
  return $changed
}

# The flavor counts of the kit's logic cells, for the SLVT share.
proc vt_swap::flavor_counts {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]
        || [string match TAPCELL* $name]} {
      continue
    }
    set pair [flavor $name]
    if {[llength $pair]} {
      dict incr counts [lindex $pair 1]
    }
  }
  return $counts
}
