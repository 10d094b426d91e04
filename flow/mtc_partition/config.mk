# Partition flow settings

export DESIGN_NAME = mtc_partition
export DESIGN_NICKNAME = mtc_partition
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(LEVEL_DIR)/../common/settings.mk

# The flow's constraints are the functional ones with scan_en left free
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/mtc_partition/func.sdc
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export PLATFORM_TCL = $(LEVEL_DIR)/setup.tcl

include $(LEVEL_DIR)/layout.mk
