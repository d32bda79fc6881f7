# SETTINGS
# The flow sources this file inside a procedure, so shared state lives in a
# namespace. Trunk buffers stand at most one pitch (um) apart: BUFx16f at 80
# and 112 um on double-width M6 took 239 and 207 ps over 560 um at SS, with 26
# and 37 ps of slew at the far end, in a trial on the first placed top.
namespace eval clock_trunk {
  variable trunk_cell BUFx16f_ASAP7_75t_L
  variable root_cell BUFx16f_ASAP7_75t_L
  variable pitch 90.0
  variable block
  variable cuts
  variable channel_edges
  variable row
  variable spans
  variable made_cells 0
  variable trunk_nets {}
  variable roots {}
}

# REGIONS
# A region is one band segment, north or south of the partition row and
# between the centre lines of two channels, or one gap in the row itself: a
# channel, or an end of the strip. A gap is numbered by the partitions west
# of it.
proc clock_trunk::region {x y} {
  variable cuts
  variable row
  variable spans
  lassign $row row_bottom row_top
  if {$y >= $row_bottom && $y <= $row_top} {
    set gap 0
    foreach span $spans {
      if {$x > [lindex $span 1]} {
        incr gap
      }
    }
    return row$gap
  }
  set segment 0
  foreach cut $cuts {
    if {$x > $cut} {
      incr segment
    }
  }
  return [expr {$y > $row_top ? "north" : "south"}]$segment
}

proc clock_trunk::iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The clock pins of registers, gates and partitions on a net.
proc clock_trunk::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Leaf nets with clock pins on both sides of a channel, or in both bands.
# Pins inside a channel or beside the partitions lie on no side of it.
proc clock_trunk::crossing_leaf_nets {} {
  variable block
  variable channel_edges
  variable row
  variable spans
  lassign $row row_bottom row_top
  set crossing {}
  foreach net [$block getNets] {
    set sides {}
    foreach iterm [clock_sinks $net] {
      lassign [iterm_xy $iterm] x y
      if {$y > $row_top} {
        dict set sides north 1
      } elseif {$y < $row_bottom} {
        dict set sides south 1
      }
      set index 0
      foreach edges $channel_edges {
        lassign $edges west east
        if {$x < $west} {
          dict set sides west$index 1
        } elseif {$x > $east} {
          dict set sides east$index 1
        }
        incr index
      }
    }
    set across [expr {[dict exists $sides north] && [dict exists $sides south]}]
    for {set index 0} {$index < [llength $channel_edges]} {incr index} {
      if {[dict exists $sides west$index] && [dict exists $sides east$index]} {
        set across 1
      }
    }
    if {$across} {
      lappend crossing [$net getName]
    }
  }
  return $crossing
}

# BUFFERS
proc clock_trunk::buffer_at {net cell x y name} {
  variable block
  variable made_cells
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  incr made_cells
  return $output
}

proc clock_trunk::point_along {points distance} {
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points $k-1] x0 y0
    lassign [lindex $points $k] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $k == [llength $points] - 1} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# ROOTS
# In each region, a root buffer at the centre of the registers takes them, and
# the tree builder builds below its net. A clock gate stands beside the root,
# on the same feed, so that its registers hang one local tree below it as the
# others do. The pins keep their cells and places.
proc clock_trunk::split_by_region {net name} {
  variable roots
  variable root_cell
  set groups {}
  foreach iterm [clock_sinks $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend groups [region {*}[iterm_xy $iterm]] $iterm
  }
  set found {}
  dict for {place iterms} $groups {
    set xs {}
    set ys {}
    set registers {}
    set gates {}
    foreach iterm $iterms {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
        continue
      }
      lappend registers $iterm
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $registers]} {
      foreach iterm $gates {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set feed [odb::dbNet_create [ord::get_db_block] ${name}_${place}_feed]
    $feed setSigType CLOCK
    if {[llength $registers]} {
      set root [buffer_at $feed $root_cell $x $y ${name}_${place}_root]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $root
      }
      lappend roots [$root getName]
    }
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $feed
    }
    dict set found $place [list $feed $x $y]
  }
  return $found
}

proc clock_trunk::join_feed {feed net} {
  foreach iterm [$feed getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $feed
}

# GEOMETRY
set clock_trunk::block [ord::get_db_block]
set block $clock_trunk::block
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set clock_trunk::row [list $row_bottom $row_top]
set clock_trunk::spans [lmap inst $partitions {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]
set channels {}
set clock_trunk::channel_edges {}
for {set k 1} {$k < [llength $partitions]} {incr k} {
  set west [[[lindex $partitions $k-1] getBBox] xMax]
  set east [[[lindex $partitions $k] getBBox] xMin]
  lappend channels [expr {($west + $east) / 2}]
  lappend clock_trunk::channel_edges [list $west $east]
}
set clock_trunk::cuts $channels
set trunk_y [expr {($row_top + [$core yMax]) / 2}]
set margin [ord::microns_to_dbu 1.5]

# The nearest channel to x among those beside partition k.
proc clock_trunk::channel_for {channels k x} {
  set best {}
  foreach index [list [expr {$k - 1}] $k] {
    if {$index < 0 || $index >= [llength $channels]} {
      continue
    }
    set cx [lindex $channels $index]
    if {$best eq {} || abs($cx - $x) < abs($best - $x)} {
      set best $cx
    }
  }
  return $best
}

# GATED CLOCKS
# A gate's registers get a root in each region they lie in. A buffer beside the
# gate drives the roots, since the gate is the smallest cell of its kind and
# would take the wire to them slowly. The gates are the partitions' SLVT
# ICGx2: with the RTL's RVT ICGx1, a gate took 127.8 ps at SS in the run of
# 126c70c, and its registers came 70 to 120 ps after the others.
source $::env(FLOW_DIR)/common/clock_gates.tcl
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set gate_roots [clock_trunk::split_by_region $gated clock_gate${gates}]
  lassign [clock_trunk::iterm_xy [$inst findITerm GCLK]] x y
  set driver [clock_trunk::buffer_at $gated $clock_trunk::root_cell $x $y clock_gate${gates}_driver]
  dict for {place feed} $gate_roots {
    clock_trunk::join_feed [lindex $feed 0] $driver
  }
  incr gates
}

# CONFIGURATION CLOCK
# clk_cfg serves the registers at the west end and needs no trunk.
set cfg_net [[$block findBTerm clk_cfg] getNet]
dict for {place feed} [clock_trunk::split_by_region $cfg_net clock_cfg] {
  clock_trunk::join_feed [lindex $feed 0] $cfg_net
}

# TRUNK
# The trunk runs from the clk_core pin up the west edge and east along the
# north band to the farthest partition's centre. Every tap, one at each
# partition's centre, is reached by the same length of wire and the same number
# of buffers: the trunk turns back west towards partition k at the point midway
# between its centre and the farthest one. The taps then match at every corner,
# not only at the one where buffers would have padded them.
set core_net [[$block findBTerm clk_core] getNet]
set core_roots [clock_trunk::split_by_region $core_net clock_core]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {max([$pin_box xMax], [$core xMin]) + $margin}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centres [lmap inst $partitions {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}]
set far [tcl::mathfunc::max {*}$centres]
set leg [expr {abs($trunk_y - $pin_y)}]
set length [expr {$leg + $far - $pin_x}]
set step [ord::microns_to_dbu $clock_trunk::pitch]
set stages [expr {int(ceil(double($length) / $step))}]
set spacing [expr {double($length) / $stages}]
set outbound [list [list $pin_x $pin_y] [list $pin_x $trunk_y] [list $far $trunk_y]]

lappend clock_trunk::trunk_nets $core_net
set net [clock_trunk::buffer_at $core_net $clock_trunk::trunk_cell $pin_x $pin_y clock_trunk_pin]
set outbound_nets [list $net]
for {set j 1} {$j <= $stages} {incr j} {
  lappend clock_trunk::trunk_nets $net
  lassign [clock_trunk::point_along $outbound [expr {$j * $spacing}]] x y
  set net [clock_trunk::buffer_at $net $clock_trunk::trunk_cell $x $y clock_trunk_$j]
  lappend outbound_nets $net
}

set taps {}
foreach inst $partitions centre $centres {
  set turn [expr {($far + $centre) / 2.0}]
  set turn_distance [expr {$leg + $turn - $pin_x}]
  set last [expr {int(floor($turn_distance / $spacing + 1e-6))}]
  set net [lindex $outbound_nets $last]
  for {set j [expr {$last + 1}]} {$j <= $stages} {incr j} {
    set x [expr {$turn - ($j * $spacing - $turn_distance)}]
    lappend clock_trunk::trunk_nets $net
    set net [clock_trunk::buffer_at $net $clock_trunk::trunk_cell $x $trunk_y clock_tap_[$inst getName]_$j]
  }
  lappend taps $net
}

# TAPS TO PARTITIONS AND REGIONS
# From each tap, one run of buffers goes to the partition's clock pin and one to
# the root of each of its regions. A run to the south band comes down the
# nearest channel beside the partition, and one to registers in the row drops
# straight to them, so no clock net crosses a partition.
proc clock_trunk::run_to {tap k x y channels trunk_y row_bottom row_top name with_end} {
  variable pitch
  variable trunk_cell
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_x [lindex [iterm_xy $iterm] 0]
    }
  }
  if {$y >= $row_bottom} {
    set points [list [list $tap_x $trunk_y] [list $x $trunk_y] [list $x $y]]
  } else {
    set channel [channel_for $channels $k $x]
    set points [list [list $tap_x $trunk_y] [list $channel $trunk_y] [list $channel $y] [list $x $y]]
  }
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i-1] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $pitch])))}]
  set spacing [expr {double($length) / $count}]
  set last [expr {$with_end ? $count : $count - 1}]
  set net $tap
  for {set j 1} {$j <= $last} {incr j} {
    lassign [point_along $points [expr {$j * $spacing}]] bx by
    set net [buffer_at $net $trunk_cell $bx $by ${name}_$j]
  }
  return $net
}

set k 0
foreach inst $partitions tap $taps {
  set pin [$inst findITerm clk_core]
  lassign [clock_trunk::iterm_xy $pin] x y
  set box [$inst getBBox]
  set edges [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]] \
                  [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance end_x end_y
  set pin_net [clock_trunk::run_to $tap $k $end_x $end_y $channels $trunk_y $row_bottom $row_top \
    clock_pin_[$inst getName] 1]
  $pin disconnect
  $pin connect $pin_net
  incr k
}

dict for {place root} $core_roots {
  lassign $root feed x y
  regexp {[0-9]+$} $place k
  set k [expr {min($k, [llength $partitions] - 1)}]
  set net [clock_trunk::run_to [lindex $taps $k] $k $x $y $channels $trunk_y $row_bottom $row_top \
    clock_run_$place 0]
  clock_trunk::join_feed $feed $net
}

# ROUTING RULE
# The trunk takes double width and spacing. The runs and the local trees keep
# the default rule, since root rules in the crowded south band kept the global
# router's congestion passes from ending.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lsort -unique $clock_trunk::trunk_nets] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# TREE BUILDER
# The tree builder builds only below the roots: with no list it would buffer
# the trunk again, and a gate's registers get a tree only if listed.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_trunk::roots]]
puts [format "Clock trunk: %d partitions, %d channels, %d gates, %d roots, %d buffers; %d stages of %.1f um to each tap" \
  [llength $partitions] [llength $channels] $gates [llength $clock_trunk::roots] $clock_trunk::made_cells \
  [expr {$stages + 1}] [ord::dbu_to_microns [expr {round($spacing)}]]]

# TAP TIMING
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_trunk::arrival {net} {
  sta::worst_slack_cmd max
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {clock corners} $times {
        dict for {corner time} $corners {
          lappend found [format "%s %.1f" $corner [sta::time_sta_ui $time]]
        }
      }
      return [join $found ", "]
    }
  }
}
foreach inst $partitions tap $taps {
  puts "Clock tap of [$inst getName]: [clock_trunk::arrival $tap] ps"
  puts "Clock pin of [$inst getName]: [clock_trunk::arrival [[$inst findITerm clk_core] getNet]] ps"
}
unset_propagated_clock [all_clocks]
puts "Leaf nets with clock pins across a channel or in both bands: [llength [clock_trunk::crossing_leaf_nets]]"
