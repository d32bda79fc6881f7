export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export RTL_DIR = $(PROJECT_DIR)/rtl

# SYNTHESIS
# The stock adder map and RVT-first mapping leave paths well short of 943 ps
# at SS, so adders go through ABC and every flavor is offered, LVT first.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# TIMING CORNERS
# The flow times slow and fast; the typical corner serves the partitions' views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Tapcell cuts the rows 1.08 um (four rows) short of every macro, which keeps
# standard cells that far from its edges.
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/supply_connect.tcl
export SKIP_REPORT_METRICS = 1
