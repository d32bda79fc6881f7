# CHANNEL BUFFERS
# The router can pass over a partition on no layer, and the global router does
# not look far enough aside for a net whose pins line up across one: a net
# from the north band straight down to the south band over a bank, or from the
# west edge straight across T at mid height, stays on blocked edges through
# every congestion pass. Such a net gets a buffer where a detour starts: in the
# nearest channel for a vertical crossing, in the band nearer to the net's
# pins for a horizontal one. Either half then has a free L-shaped route.
# With the north band always, the build of 2cc5068's views placed six of its
# eight horizontal crossings within 3.5 um of the partitions' south edge, in
# the channels' mouths: each buffer in the north band took its net about
# 180 um up and back, and the scan path from scan_in[16] into u_bank3, through
# two of them, missed setup by 306 ps at global routing and by 130 ps after
# repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -integer -index 0 [lmap box $partitions {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]

# Channel centres, from the gaps between neighbouring partitions and the core's edges.
set channels {}
set previous [$core xMin]
foreach box $partitions {
  lappend channels [expr {($previous + [lindex $box 0]) / 2}]
  set previous [lindex $box 2]
}
lappend channels [expr {($previous + [$core xMax]) / 2}]

set north_y [expr {([lindex $partitions 0 3] + [$core yMax]) / 2}]
set south_y [expr {([lindex $partitions 0 1] + [$core yMin]) / 2}]
set middle_y [expr {([lindex $partitions 0 1] + [lindex $partitions 0 3]) / 2}]
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach box $partitions {
    lassign $box box_left box_bottom box_right box_top
    if {$left > $box_left && $right < $box_right && $bottom < $box_bottom && $top > $box_top} {
      set x [lindex [lsort -integer -index 1 [lmap channel $channels {
        list $channel [expr {abs($channel - $left)}]
      }]] 0 0]
      lappend crossings [list $net $x [expr {($box_bottom + $box_top) / 2}]]
      break
    }
    if {$bottom > $box_bottom && $top < $box_top && $left < $box_left && $right > $box_right} {
      set band_y [expr {($bottom + $top) / 2 < $middle_y ? $south_y : $north_y}]
      lappend crossings [list $net [expr {($box_left + $box_right) / 2}] $band_y]
      break
    }
  }
}

foreach crossing $crossings {
  lassign $crossing net x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name channel_buffer -net_name [$net getName]_channel
}
puts "Channel buffers: [llength $crossings]"
if {[llength $crossings]} {
  detailed_placement
  global_connect
}
