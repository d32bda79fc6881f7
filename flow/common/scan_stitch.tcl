# SCAN CHAIN STITCHING
# The scan flops are stitched by location once global placement has put them
# near their logic. The chain ports are scan_in[k] and scan_out[k]. Flops are
# grouped by clock, and each clock gets chains in proportion to its flops. The
# flops of a clock are cut into strips across the edge that holds the scan
# pins, one strip a chain. A chain climbs away from that edge through one half of
# its strip in bands, turning at the end of each band, and comes back through
# the other half, so that it starts and ends near the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set band [ord::microns_to_dbu 2.16]

# CHAIN PORTS
# A chain of this level is one whose scan_in drives nothing yet; at the top, the
# partitions' chains already pass through their own ports.
set chain_ports {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $k
  }
}
set chain_count [llength $chain_ports]
set first_pin [[$block findBTerm "scan_in\[[lindex $chain_ports 0]\]"] getBBox]
set pin_x [expr {([$first_pin xMin] + [$first_pin xMax]) / 2}]
set pin_y [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]
set edge_distance [dict create \
  bottom [expr {$pin_y - [$die yMin]}] top [expr {[$die yMax] - $pin_y}] \
  left [expr {$pin_x - [$die xMin]}] right [expr {[$die xMax] - $pin_x}]]
set scan_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]

# Along runs parallel to the scan pin edge and depth away from it.
set along_of_pin {}
foreach k $chain_ports {
  set box [[$block findBTerm "scan_in\[$k\]"] getBBox]
  if {$scan_edge in {bottom top}} {
    lappend along_of_pin [list $k [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    lappend along_of_pin [list $k [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# FLOPS BY CLOCK
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch $scan_edge {
    bottom {set place [list $x [expr {$y - [$die yMin]}]]}
    top {set place [list $x [expr {[$die yMax] - $y}]]}
    left {set place [list $y [expr {$x - [$die xMin]}]]}
    right {set place [list $y [expr {[$die xMax] - $x}]]}
  }

  # The clock is the port that the flop's clock net leads back to, through
  # clock gates and buffers.
  set net [[$inst findITerm CLK] getNet]
  set clock ""
  while {$net ne "NULL" && $clock eq ""} {
    if {[llength [$net getBTerms]] > 0} {
      set clock [[lindex [$net getBTerms] 0] getName]
      continue
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  dict lappend flops_by_clock $clock [list {*}$place [$inst getName]]
}

# CHAINS FOR EACH CLOCK
# Every clock gets one chain, and each further chain goes to the clock with the
# most flops for each chain it has so far.
set chains_by_clock {}
dict for {clock flops} $flops_by_clock {
  dict set chains_by_clock $clock 1
}
for {set k [dict size $chains_by_clock]} {$k < $chain_count} {incr k} {
  set ranked {}
  dict for {clock flops} $flops_by_clock {
    lappend ranked [list $clock [expr {double([llength $flops]) / [dict get $chains_by_clock $clock]}]]
  }
  dict incr chains_by_clock [lindex [lsort -real -decreasing -index 1 $ranked] 0 0]
}

# The pins are handed out along the edge, clock by clock, in the order of the strips.
set free_pins [lsort -integer -index 1 $along_of_pin]
set chains {}
dict for {clock flops} $flops_by_clock {
  set count [dict get $chains_by_clock $clock]
  set pins [lrange $free_pins 0 [expr {$count - 1}]]
  set free_pins [lrange $free_pins $count end]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set s 0} {$s < $count} {incr s} {
    set strip [lrange $flops [expr {$s * $total / $count}] [expr {($s + 1) * $total / $count - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set lanes [list {} {}]
    foreach flop $strip {
      lassign $flop along depth name
      set lane [expr {$along >= $middle}]
      set level [expr {$depth / $band}]
      set turn [expr {$level % 2 ? -$along : $along}]
      lset lanes $lane [linsert [lindex $lanes $lane] end [list $level $turn $along $depth $name]]
    }
    set outward [lsort -integer -index 0 [lsort -integer -index 1 [lindex $lanes 0]]]
    set inward [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 [lindex $lanes 1]]]
    dict set chains [lindex $pins $s 0] [concat $outward $inward]
  }
}

# STITCH
dict for {k chain} $chains {
  set scan_in_port [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in_port connect $previous
  }
  set length 0
  set last {}
  foreach flop $chain {
    lassign $flop level turn along depth name
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    if {$last ne {}} {
      set length [expr {$length + abs($along - [lindex $last 0]) + abs($depth - [lindex $last 1])}]
    }
    set last [list $along $depth]
  }

  # The RTL ties scan_out low; its tie and buffers go once the port is taken.
  set scan_out_port [$block findBTerm "scan_out\[$k\]"]
  set tied [$scan_out_port getNet]
  $scan_out_port disconnect
  $scan_out_port connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  puts [format "Scan chain %d: %d flops, %.0f um between flops" \
    $k [llength $chain] [ord::dbu_to_microns $length]]
}
