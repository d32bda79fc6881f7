
# STEPPING B
# Read after the level's own SDC, whose hold uncertainty and transition limit
# these replace: the package's revised jitter budget raises hold uncertainty to
# 10 ps at both corners, and the longer lifetime target lowers the transition
# limit to 100 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
