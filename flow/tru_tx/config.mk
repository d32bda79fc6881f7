export DESIGN_NAME = tru_tx
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk
export LEVEL_DIR = $(FLOW_DIR)/tru_tx

export VERILOG_FILES = $(RTL_DIR)/tru_pkg.sv \
                       $(sort $(wildcard $(RTL_DIR)/tru_tx*.sv)) \
                       $(RTL_DIR)/tru_rf_128x64.sv \
                       $(RTL_DIR)/tru_rf_64x64.sv \
                       $(RTL_DIR)/tru_clock_gate.sv
export SDC_FILE = $(LEVEL_DIR)/tru_tx.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# FLOORPLAN
# Every partition is 78.84 um tall (292 rows). T's writeback table keeps the
# queue positions of each writeback, which took its placed cells and register
# files to 56.6% of the 284-row core, so T takes the widest die that the
# specification's 7,800 um2 allows (1,832 sites) and a core 0.54 um inside it
# (288 rows): 54.2% at placement.
export DIE_AREA = 0 0 98.928 78.84
export CORE_AREA = 0.54 0.54 98.388 78.3
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
