# SLEW BY FLAVOR, FOR STEPPING B
# A change of flavor counts against B's 3% of touched instances as a resize
# does, and a net that a faster driver leaves over the target gets buffers
# from repair_design all the same, so such a swap is a touch that mends
# nothing. Here a driver is made faster step by step (R to L to SL) only as
# long as that brings every input of its net under the target; otherwise it
# keeps its flavor. Hold at every scene must stay at least hold_floor (ps)
# where the round left it under: the swaps on the failing paths are undone.
# Uses the procedures of flow/common/vt_swap.tcl.
proc vt_swap::net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc vt_swap::mend_slew {block target hold_scenes hold_floor} {
  set nets [slow_nets $block $target]
  set kept {}
  set left 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![swappable [$driver getInst]]} {
      incr left
      continue
    }
    set inst [$driver getInst]
    set first ""
    while {1} {
      set old [step $inst faster]
      if {$old eq ""} {
        break
      }
      if {$first eq ""} {
        set first $old
      }
      if {[net_slew $net] <= $target} {
        break
      }
    }
    if {$first ne "" && [net_slew $net] <= $target} {
      lappend kept [list $inst $first]
    } else {
      if {$first ne ""} {
        undo $inst $first
      }
      incr left
    }
  }
  foreach scene $hold_scenes {
    foreach end [ends $block -path_delay min -scenes $scene -sort_by_slack \
                   -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor] {
      foreach inst [lindex $end 2] {
        set index [lsearch -index 0 $kept $inst]
        if {$index >= 0} {
          undo $inst [lindex $kept $index 1]
          set kept [lreplace $kept $index $index]
          incr left
        }
      }
    }
  }
  puts [format "VT swap, slew: %d nets with inputs over %.0f ps; %d drivers made faster mend theirs, %d nets left to repair" \
    [dict size $nets] $target [llength $kept] $left]
  return [llength $kept]
}
