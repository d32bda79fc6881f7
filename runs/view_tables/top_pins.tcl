# Probe (not run by the build): the top's sign-off layout timed at SS in func
# mode through the partitions' views in VIEWS (VIEWS/tru_bank/tru_bank_slow.lib,
# VIEWS/tru_tx/tru_tx_slow.lib), with the SPEF of the top's sign-off run in
# BUILD (a build folder) and the Liberty list of that run's SS session.
# Prints the clock pins' transitions, the setup path through
# u_bank0/search_partial[9], and how many partition input pins the top drives
# above 25 to 125 ps.
#   BUILD=build VIEWS=... openroad -no_splash -exit -threads 4 runs/view_tables/top_pins.tcl
namespace eval ::so {}
set d $::env(BUILD)/signoff/tru_top/timing/func/SS
eval [exec grep -m1 {set ::so::libs} $d/sta.tcl]
suppress_message STA 1212
foreach lib $::so::libs {
  if {[string match */views/* $lib]} {
    set lib $::env(VIEWS)/[file tail [file dirname $lib]]/[file tail $lib]
  }
  read_liberty $lib
}
read_db $::env(BUILD)/signoff/tru_top/layout/final.odb
set spef $::env(BUILD)/signoff/tru_top/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc flow/tru_top/tru_top.sdc
foreach p {u_bank0/clk_core u_bank1/clk_core u_bank2/clk_core u_bank3/clk_core u_tx/clk_core} {
  puts "$p slew [get_property [get_pins $p] slew_max_rise]"
}
report_checks -through [get_pins u_bank0/search_partial[9]] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1
set n 0
set over {}
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_tx} {
  foreach pin [get_pins $inst/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set s [get_property $pin slew_max]
    if {$s eq ""} {
      continue
    }
    incr n
    foreach b {25 50 75 100 125} {
      if {$s > $b} {
        dict incr over $b
      }
    }
  }
}
puts "input pins $n, over: $over"
