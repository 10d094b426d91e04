# Partition flow settings

export DESIGN_NAME = mtc_partition
export DESIGN_NICKNAME = mtc_partition
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(LEVEL_DIR)/../common/settings.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/mtc_partition/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export PLATFORM_TCL = $(LEVEL_DIR)/setup.tcl

# Floorplan
# The outline is derived in the floorplan document.
export DIE_AREA = 0 0 1383.36 922.24
export CORE_AREA = 4.8 3.78 1378.56 914.76
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/report_place.tcl

# Clock tree
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
