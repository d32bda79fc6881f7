# SCAN CHAIN ORDER
# The common stitch cuts each clock's flops into strips that run away from the
# scan pin edge. At the top that is the strip's short west side, so each of the
# top's own chains ran most of the strip's length and back, and one crossed
# between the bands again and again. Here the chains that the common stitch made at this
# level are stitched again, each over one stretch of the distance from the pin
# edge: a clock's flops are cut by that distance into stretches of equal count,
# the nearest going to the clock's lowest chain port. A chain runs out through
# one lane of its stretch and back through the other, so it covers the strip
# only as far as its stretch reaches. The partitions' chains are not touched.
source $::env(FLOW_DIR)/common/scan_stitch.tcl

proc scan_path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# A lane is cut along the edge into an odd number of rows of equal count,
# walked away from the edge and back in turn, and each row in columns walked
# across it. The row count and column width are the shortest of a few tried,
# since the flops are packed unevenly. The rows are taken toward the other lane.
proc scan_lane_order {flops toward_higher} {
  set sorted [lsort -integer -index 0 $flops]
  if {!$toward_higher} {
    set sorted [lreverse $sorted]
  }
  set best {}
  foreach rows {1 3 5 7 9} {
    foreach width {2.16 4.32 6.48 8.64} {
      set column_width [ord::microns_to_dbu $width]
      set order {}
      for {set r 0} {$r < $rows} {incr r} {
        set keyed {}
        foreach flop [lrange $sorted [expr {$r * [llength $sorted] / $rows}] [expr {($r + 1) * [llength $sorted] / $rows - 1}]] {
          lassign $flop along depth name
          set column [expr {$depth / $column_width}]
          lappend keyed [list $column [expr {$column % 2 ? -$along : $along}] $flop]
        }
        set row [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
        set order [concat $order [expr {$r % 2 ? [lreverse $row] : $row}]]
      }
      set length [scan_path_length [lmap flop $order {lrange $flop 0 1}]]
      if {$best eq {} || $length < [lindex $best 0]} {
        set best [list $length $order]
      }
    }
  }
  return [lindex $best 1]
}

# Crossings left where rows and columns meet are undone by reversing short runs
# of the chain whenever that shortens it (2-opt within a window of 20 flops).
proc scan_untangle {order first last} {
  set points [concat [list $first] $order [list $last]]
  set count [llength $points]
  for {set pass 0} {$pass < 5} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < min($i + 20, $count - 1)} {incr j} {
        lassign [lindex $points $i] a_along a_depth
        lassign [lindex $points [expr {$i + 1}]] b_along b_depth
        lassign [lindex $points $j] c_along c_depth
        lassign [lindex $points [expr {$j + 1}]] d_along d_depth
        set gain [expr {abs($a_along - $b_along) + abs($a_depth - $b_depth) + abs($c_along - $d_along) + abs($c_depth - $d_depth)
                        - abs($a_along - $c_along) - abs($a_depth - $c_depth) - abs($b_along - $d_along) - abs($b_depth - $d_depth)}]
        if {$gain > 0} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          incr changed
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return [lrange $points 1 end-1]
}

# The lanes split a stretch at its widest gap along the edge, which at the top
# lies between the bands, unless that gap is narrow; then at the middle flop.
proc scan_lanes {flops} {
  set sorted [lsort -integer -index 0 $flops]
  set split [expr {[llength $sorted] / 2}]
  set widest [ord::microns_to_dbu 8.64]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 0] - [lindex $sorted [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set split $i
    }
  }
  return [list [lrange $sorted 0 [expr {$split - 1}]] [lrange $sorted $split end]]
}

proc scan_pin_place {block name scan_edge die} {
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $scan_edge {
    bottom {return [list $x [expr {$y - [$die yMin]}]]}
    top {return [list $x [expr {[$die yMax] - $y}]]}
    left {return [list $y [expr {$x - [$die xMin]}]]}
    right {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# CHAINS OF EACH CLOCK
set clock_of {}
dict for {clock flops} $flops_by_clock {
  foreach flop $flops {
    dict set clock_of [lindex $flop 2] $clock
  }
}
set ports_by_clock {}
foreach k [lsort -integer [dict keys $chains]] {
  dict lappend ports_by_clock [dict get $clock_of [lindex [dict get $chains $k] 0 4]] $k
}

# STRETCHES
set orders {}
dict for {clock ports} $ports_by_clock {
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  set count [llength $ports]
  for {set s 0} {$s < $count} {incr s} {
    set k [lindex $ports $s]
    set stretch [lrange $flops [expr {$s * $total / $count}] [expr {($s + 1) * $total / $count - 1}]]
    lassign [scan_lanes $stretch] out back
    set first [scan_pin_place $block "scan_in\[$k\]" $scan_edge $die]
    set last [scan_pin_place $block "scan_out\[$k\]" $scan_edge $die]

    # Out through the lane nearer the scan_in pin, back through the other.
    set upward 1
    set out_middle [lindex $out [expr {[llength $out] / 2}] 0]
    set back_middle [lindex $back [expr {[llength $back] / 2}] 0]
    if {[llength $out] == 0 || abs([lindex $first 0] - $back_middle) < abs([lindex $first 0] - $out_middle)} {
      lassign [list $back $out 0] out back upward
    }
    set order [concat [scan_lane_order $out $upward] [lreverse [scan_lane_order $back [expr {!$upward}]]]]
    dict set orders $k [scan_untangle $order $first $last]
  }
}

# RESTITCH
# Each flop's SI moves to its new predecessor, and scan_out to the new last
# flop; the flops' QN nets stay as the common stitch left them.
dict for {k order} $orders {
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach flop $order {
    set inst [$block findInst [lindex $flop 2]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out_port [$block findBTerm "scan_out\[$k\]"]
  $scan_out_port disconnect
  $scan_out_port connect $previous

  set points [list [scan_pin_place $block "scan_in\[$k\]" $scan_edge $die]]
  foreach flop $order {
    lappend points [lrange $flop 0 1]
  }
  lappend points [scan_pin_place $block "scan_out\[$k\]" $scan_edge $die]
  puts [format "Scan chain %d ordered: %d flops, %.0f um from scan_in to scan_out" \
    $k [llength $order] [ord::dbu_to_microns [scan_path_length $points]]]
}

# SCAN OUT BUFFERS
# Repair does not judge the slew at an output port, so a chain that ends far
# from its scan_out pin leaves the whole wire on the port: at global routing
# on the rebuild, scan_out[23] had 622 ps of slew over 230 um. Each scan_out
# port gets a buffer at its pin here, and the long wire becomes an inner net
# that repair buffers. The scan_in ports need none, and a buffer there cost
# 26 ps on the scan_in paths into the partitions, which functional mode times
# with 200 ps outside.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_(out)\[(\d+)\]$} [$port getName] -> kind k]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master scan_${kind}_${k}_port_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set chain_net [$port getNet]
  if {[$chain_net getName] eq [$port getName]} {
    $chain_net rename scan_${kind}_${k}_chain
  } elseif {[$block findNet [$port getName]] ne "NULL"} {
    error "Scan port buffers: a net named [$port getName] is not the port's"
  }
  set port_net [odb::dbNet_create $block [$port getName]]
  $port disconnect
  $port connect $port_net
  if {$kind eq "out"} {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  }
  incr port_buffers
}
global_connect
puts "Scan port buffers: $port_buffers"
