
# STEPPING B
# Read after the level's own SDC, whose hold uncertainty and transition limit
# these replace: the package's revised jitter budget raises hold uncertainty to
# 10 ps at both corners, and the longer lifetime target lowers the transition
# limit to 100 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# At the top, paths between clk_core and clk_cfg keep the pair's allowed skew
# on top of the new hold uncertainty.
if {[info exists clock_pair_skew]} {
  foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -hold [expr {10 + $clock_pair_skew}] -from [get_clocks $from] -to [get_clocks $to]
  }
}
set_max_transition 100 [current_design]
