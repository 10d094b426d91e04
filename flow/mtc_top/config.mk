# Top flow settings

export DESIGN_NAME = mtc_top
export DESIGN_NICKNAME = mtc_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The history memory is read too, because the partition's RTL names it.
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(LEVEL_DIR)/../common/settings.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/mtc_top/func.sdc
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

# Floorplan
# The die is derived in the floorplan document.
export DIE_AREA = 0 0 5722.56 1171.8
export CORE_AREA = 4.8 3.78 5717.76 1168.02
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/supply_taps.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/report_place.tcl
