# HOLD CELL REFIT
# Hold repair at the top put up to three HB4 cells in front of the link
# receive registers (pl_data, pl_tag, pl_half into u_receive), where two meet
# hold at both corners with the margin. Each costs about 150 ps at SS for 55 ps
# at FF, so 49 of those inputs then missed setup at SS by up to 114 ps, and the
# extra cells crowded the south band at the centre, where global routing did not
# converge. After repair, each register that misses setup at SS, and each
# register fed from an input port whose hold slack at both corners exceeds the
# margin by more than one HB4 at FF, has the chain of single-load HB cells in
# front of its D pin taken out, and gets back at the D pin only as many HB4
# cells as hold needs at both corners with the margin.
#
# Sourced by cts_repair.tcl after repair_timing, in the same session and with
# the same constraints and parasitics.

namespace eval hold_refit {
  variable cell HB4xp67_ASAP7_75t_R
  # The delay of one such cell at FF, as the repair's log shows it on these paths.
  variable step 55.0
}

# The database escapes the brackets of a bus bit in instance names; the timer
# does not.
proc hold_refit::odb_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc hold_refit::slack {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# The single-load HB cells in the chain that ends at a register's D pin,
# passing through single-load buffers.
proc hold_refit::chain {block inst_name} {
  set cells {}
  set inst [$block findInst [odb_name $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} {
    return {}
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match HB* $master]} {
      lappend cells [$driver getName]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc hold_refit::run {margin} {
  variable cell
  variable step
  set block [ord::get_db_block]

  # Registers to refit, chosen before any edit, since an edit leaves the
  # timer's path objects behind.
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[string match */D $name]} {
      dict set chosen [file dirname $name] setup
    }
  }
  set setup_count [dict size $chosen]
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay min -slack_min [expr {$margin + $step}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[string match */D $name] && ![dict exists $chosen [file dirname $name]]} {
      dict set chosen [file dirname $name] hold
    }
  }
  puts [format "Hold refit: %d registers missing setup at SS, %d fed from inputs with hold to spare" \
    $setup_count [expr {[dict size $chosen] - $setup_count}]]

  set removed 0
  set added 0
  set refitted 0
  dict for {inst_name reason} $chosen {
    set cells [chain $block $inst_name]
    if {![llength $cells]} {
      continue
    }
    remove_buffers {*}$cells
    incr removed [llength $cells]
    incr refitted
    set inst [$block findInst [odb_name $inst_name]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set count 0
    while {[slack [get_pins $inst_name/D] min] < $margin && $count < 4} {
      incr count
      incr added
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $inst_name/D]] -location $location \
        -buffer_name hold_refit_$added -net_name hold_refit_net_$added
    }
  }
  set setup_left [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold_left [llength [find_timing_paths -path_delay min -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "Hold refit: %d registers, %d HB cells taken out, %d HB4 put back;\
    endpoints now missing setup at SS: %d, hold: %d" $refitted $removed $added $setup_left $hold_left]
}
