# Correlator build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
WORK ?= $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
export TMPDIR := /tmp

# Flow of each level
# The stock flow is run stage by stage through its do- targets, which
# ignore file dates. This Makefile decides what to redo from the content
# of each stage's inputs instead. The stock flow always runs serially,
# because its do- targets on one command line depend on each other.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtc_partition/config.mk WORK_HOME=$(WORK)/mtc_partition
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtc_top/config.mk WORK_HOME=$(WORK)/mtc_top
PARTITION_RESULTS = $(WORK)/mtc_partition/results/ihp-sg13g2/mtc_partition/base
TOP_RESULTS = $(WORK)/mtc_top/results/ihp-sg13g2/mtc_top/base

include mk/checks.mk

# Inputs of each stage
design_files = designs/$(1).json $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SYNTH_COMMON = flow/common/settings.mk
FLOORPLAN_COMMON = flow/common/layout.mk flow/common/procs.tcl flow/common/tracks.tcl flow/common/fastroute.tcl
PLACE_COMMON = flow/common/check_place.tcl flow/common/report_place.tcl

PARTITION_SYNTH = $(call design_files,mtc_partition) constraints/mtc_partition/func.sdc \
  $(SYNTH_COMMON) flow/mtc_partition/config.mk
PARTITION_FLOORPLAN = $(FLOORPLAN_COMMON) $(addprefix flow/mtc_partition/,layout.mk setup.tcl floorplan.tcl macros.tcl rows.tcl pins.tcl pdn.tcl)
PARTITION_PLACE = $(PLACE_COMMON)
PARTITION_CTS = flow/mtc_partition/cts.tcl
PARTITION_VIEWS = flow/common/write_views.tcl
PARTITION_GRT = flow/common/grt_layers.tcl

TOP_SYNTH = $(call design_files,mtc_top) constraints/mtc_top/func.sdc \
  $(SYNTH_COMMON) flow/mtc_top/config.mk
TOP_FLOORPLAN = $(FLOORPLAN_COMMON) $(addprefix flow/mtc_top/,layout.mk setup.tcl floorplan.tcl macros.tcl rows.tcl pins.tcl pdn.tcl supply_taps.tcl)
TOP_PLACE = $(PLACE_COMMON)

# Record the content of a stage's inputs
# The record is rewritten, and so newer than the stage, only when the
# content changed.
define content_rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call content_rule,partition-synth,$(PARTITION_SYNTH)))
$(eval $(call content_rule,partition-floorplan,$(PARTITION_FLOORPLAN)))
$(eval $(call content_rule,partition-place,$(PARTITION_PLACE)))
$(eval $(call content_rule,partition-cts,$(PARTITION_CTS)))
$(eval $(call content_rule,partition-abstract,$(PARTITION_VIEWS)))
$(eval $(call content_rule,partition-grt,$(PARTITION_GRT)))
$(eval $(call content_rule,top-synth,$(TOP_SYNTH)))
$(eval $(call content_rule,top-floorplan,$(TOP_FLOORPLAN)))
$(eval $(call content_rule,top-place,$(TOP_PLACE)))

.PHONY: FORCE
FORCE:

# Layout picture of a placed level
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
IMAGE = $(PYTHON_EXE) flow/common/layout_image.py --map $(PLATFORM_DIR)/sg13g2.map \
  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Partition stages
.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-cts partition-abstract partition-grt
partition-synth: $(STAMPS)/partition-synth.done
partition-floorplan: $(STAMPS)/partition-floorplan.done
partition-gpl: $(STAMPS)/partition-gpl.done
partition-place: $(STAMPS)/partition-place.done
partition-cts: $(STAMPS)/partition-cts.done
partition-abstract: $(STAMPS)/partition-abstract.done
partition-grt: $(STAMPS)/partition-grt.done

$(STAMPS)/partition-synth.done: $(STAMPS)/partition-synth.sha256
	@echo "partition: synthesis"
	$(PARTITION_FLOW) clean_synth
	$(PARTITION_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/partition-floorplan.done: $(STAMPS)/partition-synth.done $(STAMPS)/partition-floorplan.sha256
	@echo "partition: floorplan, macros, pins and power grid"
	$(PARTITION_FLOW) do-floorplan
	touch $@

# Global placement ends in the flow's checks, so CI stops here
$(STAMPS)/partition-gpl.done: $(STAMPS)/partition-floorplan.done $(STAMPS)/partition-place.sha256
	@echo "partition: global placement and checks"
	$(PARTITION_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_3_checks
	touch $@

$(STAMPS)/partition-place.done: $(STAMPS)/partition-gpl.done
	@echo "partition: repair, detailed placement and placed timing"
	$(PARTITION_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(IMAGE) --lef $(IMAGE_LEFS) --def $(PARTITION_RESULTS)/3_place.def --out $(PARTITION_RESULTS)/3_place.png
	touch $@

$(STAMPS)/partition-cts.done: $(STAMPS)/partition-place.done $(STAMPS)/partition-cts.sha256
	@echo "partition: clock tree and repair"
	$(PARTITION_FLOW) do-cts
	touch $@

$(STAMPS)/partition-grt.done: $(STAMPS)/partition-cts.done $(STAMPS)/partition-grt.sha256
	@echo "partition: global route and repair"
	$(PARTITION_FLOW) do-5_1_grt
	touch $@

# Take the views from the clock tree stage
# Before the tree, the timing model counts the unbuffered clock net as the
# partition's clock latency (5.6 ns), which makes the top's port paths
# meaningless. Each corner's view is written in a session of its own.
$(STAMPS)/partition-abstract.done: $(STAMPS)/partition-cts.done $(STAMPS)/partition-abstract.sha256
	@echo "partition: abstract views from the clock tree database"
	$(PARTITION_FLOW) CORNERS=slow VIEW_SOURCE=4_cts run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_slow
	$(PARTITION_FLOW) CORNERS=fast VIEW_SOURCE=4_cts run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_fast
	$(PARTITION_FLOW) CORNERS=typ VIEW_SOURCE=4_cts run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_typ
	touch $@

# Top stages
.PHONY: top-synth top-floorplan top-gpl top-place
top-synth: $(STAMPS)/top-synth.done
top-floorplan: $(STAMPS)/top-floorplan.done
top-gpl: $(STAMPS)/top-gpl.done
top-place: $(STAMPS)/top-place.done

# Synthesis keeps the partition as a black box, so it needs no view of it
$(STAMPS)/top-synth.done: $(STAMPS)/top-synth.sha256
	@echo "top: synthesis"
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/top-floorplan.done: $(STAMPS)/top-synth.done $(STAMPS)/partition-abstract.done $(STAMPS)/top-floorplan.sha256
	@echo "top: floorplan, partitions, macros, pins and power grid"
	$(TOP_FLOW) PARTITION_VIEWS=$(PARTITION_RESULTS) do-1_synth do-floorplan
	touch $@

$(STAMPS)/top-gpl.done: $(STAMPS)/top-floorplan.done $(STAMPS)/top-place.sha256
	@echo "top: global placement and checks"
	$(TOP_FLOW) PARTITION_VIEWS=$(PARTITION_RESULTS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_FLOW) PARTITION_VIEWS=$(PARTITION_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_3_checks
	touch $@

$(STAMPS)/top-place.done: $(STAMPS)/top-gpl.done
	@echo "top: repair, detailed placement and placed timing"
	$(TOP_FLOW) PARTITION_VIEWS=$(PARTITION_RESULTS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(IMAGE) --lef $(IMAGE_LEFS) $(PARTITION_RESULTS)/mtc_partition.lef --def $(TOP_RESULTS)/3_place.def --out $(TOP_RESULTS)/3_place.png
	touch $@

.PHONY: all
all: partition-place top-place

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)
