# Probe (not run by the build): the worst setup and hold paths between clk_cfg
# and clk_core, both ways, on the top's sign-off layout in RUN (a sign-off
# output folder, build/signoff/tru_top or build/signoff/tru_top_b), at the
# corner CORNER (SS or FF) in func mode, with that run's own Liberty list, SPEF
# and SDC, read from its generated session script. The SDC's uncertainty
# between the clocks carries the allowed skew of 25 ps.
#   RUN=build/signoff/tru_top_b CORNER=FF openroad -no_splash -exit -threads 4 runs/crossing_probe/crossing.tcl
namespace eval ::so {}
set d $::env(RUN)/timing/func/$::env(CORNER)
set script [open $d/sta.tcl]
set text [read $script]
close $script
foreach name {libs odb spef sdc vars} {
  if {![regexp "\n(set ::so::$name \[^\n\]+)" $text -> line]} {
    error "no ::so::$name in $d/sta.tcl"
  }
  eval $line
}
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
foreach {name value} $::so::vars {
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::so::sdc {
  read_sdc $sdc
}
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no $side path from $from to $to"
    }
    set worst ""
    set where ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [[$end path] pin]]"
      }
    }
    puts [format "%s %s -> %s %s: %d endpoints, worst %+.1f ps at %s" $::env(CORNER) $from $to \
      [expr {$side eq "max" ? "setup" : "hold"}] [llength $ends] $worst $where]
  }
}
