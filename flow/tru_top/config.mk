export DESIGN_NAME = tru_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
export LEVEL_DIR = $(FLOW_DIR)/tru_top

# The partitions' views are read from a copy that views-tru_top takes, so that
# a partition run that writes new views changes nothing under a top run.
export PARTITION_DIRS = $(PROJECT_DIR)/build/tru_top/views/tru_tx \
                        $(PROJECT_DIR)/build/tru_top/views/tru_bank

# The partitions and their SRAM wrappers are left out: synthesis takes the
# partitions from their Liberty views as black boxes.
PARTITION_RTL = $(RTL_DIR)/tru_pkg.sv $(RTL_DIR)/tru_tx% $(RTL_DIR)/tru_bank% \
                $(RTL_DIR)/tru_rf_% $(RTL_DIR)/tru_sram_%
export VERILOG_FILES = $(RTL_DIR)/tru_pkg.sv \
                       $(filter-out $(PARTITION_RTL),$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(LEVEL_DIR)/tru_top.sdc

# PARTITIONS
# Abstract views of the placed partitions, one Liberty file for each corner.
export ADDITIONAL_LEFS = $(foreach dir,$(PARTITION_DIRS),$(wildcard $(dir)/*.lef))
export ADDITIONAL_LIBS = $(foreach dir,$(PARTITION_DIRS),$(wildcard $(dir)/*_slow.lib))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach dir,$(PARTITION_DIRS),$(wildcard $(dir)/*_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach dir,$(PARTITION_DIRS),$(wildcard $(dir)/*_fast.lib))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach dir,$(PARTITION_DIRS),$(wildcard $(dir)/*_typical.lib))

# FLOORPLAN
# A 22.95 um band (85 rows) runs along each long edge, and the 78.84 um
# partitions stand in one row between them with channels of 8.1 um, T at the
# west end: 8.1 + 98.928 + 4 x (8.1 + 121.5) + 8.1 um across the core.
export DIE_AREA = 0 0 635.688 126.9
export CORE_AREA = 1.08 1.08 634.608 125.82
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The bands are meant to be full of the long buses, so the routability mode of
# global placement sees overflow there throughout and spreads the top's logic
# along the whole strip. It is off; the bands are judged at global routing.
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/release_tree.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/release_regions_clear.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE
# clock_trunk.tcl builds the trunk of clk_core, its equal taps and a root in
# each band segment, and adds the roots to CTS_ARGS as -clk_nets, so that the
# tree builder builds only the local trees below them. Timing is repaired
# after the tree in cts_repair.tcl, against the SDC read again; TOP_SDC_FILE
# keeps its path, since the flow unsets SDC_FILE by then.
# The local trees get no non-default rule: with the stock tree's root nets at
# double spacing, global routing of the centre of the south band turned one
# root rule off after another and ran its congestion passes again each time,
# without end (over 100 passes in 50 minutes).
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export TOP_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
# Antenna repair at global routing found nothing on the first routed top and
# then left the design without global routes (EST-0005 at the next parasitics
# estimate). It is skipped, and sign-off's antenna check on the final layout
# judges the skip. The platform has no diode cell.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# The clock trunk's rule is narrowed on M5 and taken off the pin net first
# (pre_detail_route.tcl gives the markers that called for it).
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/pre_detail_route.tcl

# FINISH
# The partitions' GDS come from their copies beside the views. The fakeram and
# fakeregfile macros inside them have no layout.
export ADDITIONAL_GDS = $(foreach dir,$(PARTITION_DIRS),$(wildcard $(dir)/*.gds))
export GDS_ALLOW_EMPTY = fake.*
