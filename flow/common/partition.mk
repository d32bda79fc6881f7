# CLOCK TREE
# Timing is repaired after the tree in cts_repair.tcl, against the SDC read
# again. LEVEL_SDC_FILE keeps its path, since the flow unsets SDC_FILE by then.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)

# The top's trunk adds its own delay ahead of the partitions' trees, so these
# are kept short: SLVT BUFx24 throughout, clusters of up to 30 flops within
# 50 um, and SLVT clock gates (clock_gates.tcl). In trials of the tree alone
# on tru_bank's placement, that took the mean insertion at SS from 242 to 196 ps.
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_gates.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_buffer BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50

export SETUP_SLACK_MARGIN = 20
# The hold margin covers stepping B's 5 ps more uncertainty, the 4 to 6 ps that
# a block's hold loses in flat timing and a few ps between the flow and sign-off.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/signoff_mode.tcl

# FINISH
export GDS_ALLOW_EMPTY = fake.*
