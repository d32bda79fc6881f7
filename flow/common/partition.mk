# CLOCK TREE
# Timing is repaired after the tree in cts_repair.tcl, against the SDC read
# again. LEVEL_SDC_FILE keeps its path, since the flow unsets SDC_FILE by then.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# FINISH
export GDS_ALLOW_EMPTY = fake.*
