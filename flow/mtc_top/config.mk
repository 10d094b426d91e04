# Top flow settings

export DESIGN_NAME = mtc_top
export DESIGN_NICKNAME = mtc_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The history memory is read too, because the partition's RTL names it.
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(LEVEL_DIR)/../common/settings.mk

# The flow's constraints are the functional ones with scan_en left free
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/mtc_top/func.sdc
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export PLATFORM_TCL = $(LEVEL_DIR)/setup.tcl

# Partition views
# Synthesis keeps the partition as a black box and needs none of them, so
# they are added where they exist, and the stages after it depend on them.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base
export SYNTH_BLACKBOXES = mtc_partition
export ADDITIONAL_LEFS += $(wildcard $(PARTITION_VIEWS)/mtc_partition.lef)
export ADDITIONAL_SLOW_LIBS += $(wildcard $(PARTITION_VIEWS)/mtc_partition_slow.lib)
export ADDITIONAL_FAST_LIBS += $(wildcard $(PARTITION_VIEWS)/mtc_partition_fast.lib)
export ADDITIONAL_TYP_LIBS += $(wildcard $(PARTITION_VIEWS)/mtc_partition_typ.lib)
export ADDITIONAL_GDS += $(wildcard $(PARTITION_VIEWS)/6_final.gds)

include $(LEVEL_DIR)/layout.mk
