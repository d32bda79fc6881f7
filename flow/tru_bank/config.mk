export DESIGN_NAME = tru_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk
export LEVEL_DIR = $(FLOW_DIR)/tru_bank

export VERILOG_FILES = $(RTL_DIR)/tru_pkg.sv \
                       $(sort $(wildcard $(RTL_DIR)/tru_bank*.sv)) \
                       $(RTL_DIR)/tru_sram_64x256.sv \
                       $(RTL_DIR)/tru_sram_64x28.sv \
                       $(RTL_DIR)/tru_clock_gate.sv
export SDC_FILE = $(LEVEL_DIR)/tru_bank.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# FLOORPLAN
# Every partition is 78.84 um tall (292 rows), with a core of 284 rows. The
# width puts the standard cells (synthesized, plus the scan swap, taps and
# repair buffers of placement, 3 to 8% more) and the three SRAMs at 53% of the
# core.
export DIE_AREA = 0 0 121.5 78.84
export CORE_AREA = 1.08 1.08 120.42 77.76
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
