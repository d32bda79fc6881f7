export DESIGN_NAME = tru_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
export LEVEL_DIR = $(FLOW_DIR)/tru_top
export PARTITION_DIRS = $(PROJECT_DIR)/build/tru_tx/results/asap7/tru_tx/base \
                        $(PROJECT_DIR)/build/tru_bank/results/asap7/tru_bank/base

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
# A 16.2 um band runs along each long edge, and the partitions stand in one row
# between them with channels of 8.1 um, T at the west end.
export DIE_AREA = 0 0 582.66 120.96
export CORE_AREA = 1.08 1.08 581.58 119.88
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The bands are meant to be full of the long buses, so the routability mode of
# global placement sees overflow there throughout and spreads the top's logic
# along the whole strip. It is off; the bands are judged at global routing.
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export GPL_ROUTABILITY_DRIVEN = 0
