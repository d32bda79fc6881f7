# Flat timing probe (runs/flat_timing_probe.rst): adds PROBE_DELAY ps to one
# clock buffer arc before the SDC is read, then runs the unchanged copy of
# checks/flat_timing.tcl that run.sh puts beside it.
namespace eval probe {}
set probe::delay 0
if {[info exists ::env(PROBE_DELAY)]} { set probe::delay $::env(PROBE_DELAY) }
set probe::cell u_bank0_clock_delay23270
rename read_sdc probe::read_sdc_orig
proc read_sdc {args} {
  if {$probe::delay != 0} {
    # This OpenSTA has no set_annotated_delay; the arc's own delays are read
    # and assigned again with the extra delay added, per edge and min/max.
    set from [get_pins $probe::cell/A]
    set to [get_pins $probe::cell/Y]
    set edge [get_timing_edges -from $from -to $to]
    set assigned {}
    foreach rf {rise fall} {
      foreach mm {min max} {
        set d [get_property $edge delay_${mm}_$rf]
        set d [lindex $d 0]
        set new [expr {$d + $probe::delay}]
        set_assigned_delay -cell -$rf -$mm -from $from -to $to $new
        lappend assigned "$mm $rf $d -> $new"
      }
    }
    puts "probe: set_assigned_delay on $probe::cell A->Y: [join $assigned {, }]"
  }
  uplevel 1 [list probe::read_sdc_orig {*}$args]
  set edge [get_timing_edges -from [get_pins $probe::cell/A] -to [get_pins $probe::cell/Y]]
  puts "probe: after read_sdc, $probe::cell A->Y delays (ps) min rise [get_property $edge delay_min_rise] max rise [get_property $edge delay_max_rise] min fall [get_property $edge delay_min_fall] max fall [get_property $edge delay_max_fall]"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin [get_pins [lindex [split $key ,] 1]]
    puts [format "probe: chosen reference %s: rise max %.1f min %.1f midway %.2f ps" $key \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
  }
  foreach clock {clk_core clk_cfg} {
    puts [format "probe: mean clock arrival of %s over every register the session sees: %.2f ps" $clock [mean_clock_arrival $clock]]
  }
  foreach name {u_bank0_clock_delay23270/Y u_bank1_clock_delay23272/Y u_bank3_clock_delay23276/Y
      {u_bank3/u_lines.rdata[247]$_DFF_P_/CLK} {u_release_scheduler.order_tag[2][28]$_DFFE_PP_/CLK}
      {u_bank3/u_lines.beat_data_q[209]$_DFF_P_/CLK}} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { puts "probe: no pin $name"; continue }
    puts [format "probe: clock at %s: rise max %.1f min %.1f ps" $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
if {[info exists ::env(PROBE_REPORT)] && $::env(PROBE_REPORT)} {
  rename exit probe::exit_orig
  proc exit {{code 0}} {
    puts "probe: extra reports"
    report_checks -path_delay max -from [get_ports {scan_in[17]}] -to [get_pins {u_bank3/u_lines.beat_data_q[209]$_DFF_P_/SI}] -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
    report_checks -path_delay max -from [get_pins {u_snoop.search_partial[7]$_DFF_P_/CLK}] -to [get_pins {u_bank0/search_partial_q[7]$_DFF_P_/D}] -format full_clock_expanded -digits 1
    probe::exit_orig $code
  }
}
source [file normalize [file dirname [info script]]]/checks/flat_timing.tcl
