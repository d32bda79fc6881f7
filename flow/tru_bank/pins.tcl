# NORTH EDGE
# Notices and release commands come from the north band, where the released
# beats, offers, completions and snoop holds also go.
set_io_pin_constraint -region top:* -pin_names [get_ports {notice_* release_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {rdata* offer_* done_* snoop_hold drop_*}]

# CLOCK PIN
# The top's clock trunk runs along the north band and taps each partition from
# there, so clk_core stands on the north edge above the middle of the central
# logic column, between the two line SRAMs.
set block [ord::get_db_block]
set die [$block getDieArea]
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lines [$inst getBBox]
  }
}
lassign $lines first second
set column_left [expr {min([$first xMax], [$second xMax])}]
set column_right [expr {max([$first xMin], [$second xMin])}]
set middle [expr {($column_left + $column_right) / 2}]

# The middle of the column may fall on an M5 supply strap that runs up to the
# core's top edge, and the router then can't leave the pin without breaking the
# strap's spacing (seen at x = 60.72 um). The pin takes the middle itself when
# it clears every such strap by 1 um, else the middle of the nearest gap between
# them that is at least 2 um wide.
set top_rows [expr {[[$block getCoreArea] yMax] - [$block getDbUnitsPerMicron]}]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(IO_PLACER_V) && [$box yMax] > $top_rows} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 [lsort -unique $straps]]
set clearance [expr {[$block getDbUnitsPerMicron] * 1.0}]
set candidates {}
set clear 1
set previous_right ""
foreach strap $straps {
  lassign $strap left right
  if {$middle > $left - $clearance && $middle < $right + $clearance} {
    set clear 0
  }
  if {$previous_right ne "" && $left - $previous_right > 2 * $clearance} {
    lappend candidates [expr {($previous_right + $left) / 2}]
  }
  if {$previous_right eq "" || $right > $previous_right} {
    set previous_right $right
  }
}
if {$clear} {
  set clock_x $middle
} else {
  set clock_x [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $middle) < abs($clock_x - $middle)} {
      set clock_x $candidate
    }
  }
}
set clock_x [ord::dbu_to_microns $clock_x]
puts "Clock pin at x = $clock_x um, column middle at [ord::dbu_to_microns $middle] um"
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) \
  -location [list $clock_x [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

# SOUTH EDGE
# Beats and snoop searches come from the receive broadcast in the south band.
# Reset and test pins join them there, under the central column.
set_io_pin_constraint -region bottom:* -pin_names [get_ports {beat_* search_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]
