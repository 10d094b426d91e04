# Correlator build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
WORK ?= $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
HANDOFF ?= $(CURDIR)/build/handoff
export TMPDIR := /tmp

# Flow of each level
# The stock flow is run stage by stage through its do- targets, which
# ignore file dates. This Makefile decides what to redo from the content
# of each stage's inputs instead. The stock flow always runs serially,
# because its do- targets on one command line depend on each other.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtc_partition/config.mk WORK_HOME=$(WORK)/mtc_partition
PARTITION_RESULTS = $(WORK)/mtc_partition/results/ihp-sg13g2/mtc_partition/base
PARTITION_REPORTS = $(WORK)/mtc_partition/reports/ihp-sg13g2/mtc_partition/base
PARTITION_OBJECTS = $(WORK)/mtc_partition/objects/ihp-sg13g2/mtc_partition/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtc_top/config.mk WORK_HOME=$(WORK)/mtc_top PARTITION_VIEWS=$(PARTITION_RESULTS)
TOP_RESULTS = $(WORK)/mtc_top/results/ihp-sg13g2/mtc_top/base
TOP_REPORTS = $(WORK)/mtc_top/reports/ihp-sg13g2/mtc_top/base
TOP_OBJECTS = $(WORK)/mtc_top/objects/ihp-sg13g2/mtc_top/base

include mk/checks.mk
include mk/unit.mk

# Inputs of each stage
design_files = designs/$(1).json $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SYNTH_COMMON = flow/common/settings.mk
FLOORPLAN_COMMON = flow/common/layout.mk flow/common/parasitics.tcl flow/common/procs.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
  flow/common/scan_procs.tcl flow/common/scan_replace.tcl
PLACE_COMMON = flow/common/check_place.tcl flow/common/report_place.tcl flow/common/place_scan.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_corridors.tcl flow/common/scan_enable_tree.tcl
CTS_COMMON = flow/common/clock_procs.tcl
GRT_COMMON = flow/common/grt_layers.tcl flow/common/antenna_procs.tcl flow/common/route.mk
VIEWS_COMMON = flow/common/write_views.tcl flow/common/clock_procs.tcl

PARTITION_SYNTH = $(call design_files,mtc_partition) constraints/mtc_partition/func.sdc flow/mtc_partition/flow.sdc \
  $(SYNTH_COMMON) flow/mtc_partition/config.mk
PARTITION_FLOORPLAN = $(FLOORPLAN_COMMON) $(addprefix flow/mtc_partition/,layout.mk setup.tcl floorplan.tcl macros.tcl rows.tcl pins.tcl pdn.tcl)
PARTITION_PLACE = $(PLACE_COMMON)
PARTITION_CTS = $(CTS_COMMON) flow/mtc_partition/macro_clock.tcl flow/mtc_partition/cts.tcl
PARTITION_GRT = $(GRT_COMMON) flow/mtc_partition/antennas.tcl
PARTITION_ROUTE = flow/common/route.mk
PARTITION_ECO = flow/common/eco.tcl flow/common/route.mk flow/mtc_partition/eco_settings.tcl
PARTITION_ABSTRACT = $(VIEWS_COMMON) flow/mtc_partition/flow.sdc

TOP_SYNTH = $(call design_files,mtc_top) constraints/mtc_top/func.sdc flow/mtc_top/flow.sdc \
  $(SYNTH_COMMON) flow/mtc_top/config.mk
TOP_FLOORPLAN = $(FLOORPLAN_COMMON) $(addprefix flow/mtc_top/,layout.mk setup.tcl floorplan.tcl macros.tcl rows.tcl pins.tcl pdn.tcl supply_taps.tcl)
TOP_PLACE = $(PLACE_COMMON)
TOP_CTS = $(CTS_COMMON) flow/mtc_top/trunk.tcl flow/mtc_top/cts.tcl
TOP_GRT = $(GRT_COMMON) flow/mtc_top/antennas.tcl
TOP_ROUTE = flow/common/route.mk
TOP_ECO = flow/common/eco.tcl flow/common/route.mk flow/mtc_top/eco_settings.tcl
TOP_ABSTRACT = $(VIEWS_COMMON) flow/mtc_top/flow.sdc flow/mtc_top/view_clock_paths.tcl flow/common/clock_tree_paths.tcl \
  flow/common/write_handoff_netlist.tcl

# Stage of the partition that its views come from, 6_final or 4_cts
PARTITION_VIEW_SOURCE ?= 6_final

# Record the content of a stage's inputs, and any setting given as a third argument
# The record is rewritten, and so newer than the stage, only when the
# content changed.
define content_rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call content_rule,partition-synth,$(PARTITION_SYNTH)))
$(eval $(call content_rule,partition-floorplan,$(PARTITION_FLOORPLAN)))
$(eval $(call content_rule,partition-place,$(PARTITION_PLACE)))
$(eval $(call content_rule,partition-cts,$(PARTITION_CTS)))
$(eval $(call content_rule,partition-grt,$(PARTITION_GRT)))
$(eval $(call content_rule,partition-route,$(PARTITION_ROUTE)))
$(eval $(call content_rule,partition-eco,$(PARTITION_ECO)))
$(eval $(call content_rule,partition-abstract,$(PARTITION_ABSTRACT),views from $(PARTITION_VIEW_SOURCE)))
$(eval $(call content_rule,top-synth,$(TOP_SYNTH)))
$(eval $(call content_rule,top-floorplan,$(TOP_FLOORPLAN)))
$(eval $(call content_rule,top-place,$(TOP_PLACE)))
$(eval $(call content_rule,top-cts,$(TOP_CTS)))
$(eval $(call content_rule,top-grt,$(TOP_GRT)))
$(eval $(call content_rule,top-route,$(TOP_ROUTE)))
$(eval $(call content_rule,top-eco,$(TOP_ECO)))
$(eval $(call content_rule,top-abstract,$(TOP_ABSTRACT)))

.PHONY: FORCE
FORCE:

# Layout picture of a level
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# Corners of the standard cells and of the memories
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C

# Liberty that the flow reads at a corner
flow_libraries = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
IMAGE = $(PYTHON_EXE) flow/common/layout_image.py --map $(PLATFORM_DIR)/sg13g2.map \
  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Partition stages
.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-cts partition-grt \
  partition-route partition-eco partition-final partition-abstract
partition-synth: $(STAMPS)/partition-synth.done
partition-floorplan: $(STAMPS)/partition-floorplan.done
partition-gpl: $(STAMPS)/partition-gpl.done
partition-place: $(STAMPS)/partition-place.done
partition-cts: $(STAMPS)/partition-cts.done
partition-grt: $(STAMPS)/partition-grt.done
partition-route: $(STAMPS)/partition-route.done
partition-eco: $(STAMPS)/partition-eco.done
partition-final: $(STAMPS)/partition-final.done
partition-abstract: $(STAMPS)/partition-abstract.done

$(STAMPS)/partition-synth.done: $(STAMPS)/partition-synth.sha256
	@echo "partition: synthesis"
	$(PARTITION_FLOW) clean_synth
	$(PARTITION_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The floorplan step swaps in the scan flip-flops ahead of the power grid
$(STAMPS)/partition-floorplan.done: $(STAMPS)/partition-synth.done $(STAMPS)/partition-floorplan.sha256
	@echo "partition: floorplan, scan flip-flops, macros, pins and power grid"
	$(PARTITION_FLOW) do-floorplan
	touch $@

# Global placement stitches the scan segments and ends in the flow's
# checks, so CI stops here
$(STAMPS)/partition-gpl.done: $(STAMPS)/partition-floorplan.done $(STAMPS)/partition-place.sha256
	@echo "partition: global placement, scan stitching and checks"
	$(PARTITION_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_3_checks
	touch $@

$(STAMPS)/partition-place.done: $(STAMPS)/partition-gpl.done
	@echo "partition: repair, detailed placement and placed timing"
	$(PARTITION_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(IMAGE) --lef $(IMAGE_LEFS) --def $(PARTITION_RESULTS)/3_place.def --out $(PARTITION_RESULTS)/3_place.png
	touch $@

$(STAMPS)/partition-cts.done: $(STAMPS)/partition-place.done $(STAMPS)/partition-cts.sha256
	@echo "partition: clock tree, early macro branch and repair"
	$(PARTITION_FLOW) do-cts
	touch $@

$(STAMPS)/partition-grt.done: $(STAMPS)/partition-cts.done $(STAMPS)/partition-grt.sha256
	@echo "partition: input diodes, global route and repair"
	$(PARTITION_FLOW) do-5_1_grt
	touch $@

$(STAMPS)/partition-route.done: $(STAMPS)/partition-grt.done $(STAMPS)/partition-route.sha256
	@echo "partition: detailed route and fill cells"
	$(PARTITION_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO on the routed database: electrical and setup repair on extracted
# parasitics, in three sessions (flow/common/eco.tcl). Its result replaces
# 5_route.odb, which the final stage reads.
# The second round starts from the first one's result: its rerouting left
# one memory address over its slew limit, a memory output over its
# capacitance limit and a hold miss of 0.029 ns that sign-off reads as
# 0.0035 ns (runs/2026-12-23-layout.rst).
$(STAMPS)/partition-eco.done: $(STAMPS)/partition-route.done $(STAMPS)/partition-eco.sha256
	@echo "partition: ECO on the routed database, two rounds"
	for round in 1 2; do \
	  start=$$([ $$round = 1 ] && echo 5_3_fillcell.odb || echo 5_4_eco.odb); \
	  rm -f $(PARTITION_OBJECTS)/eco_reroute.txt; \
	  for step in extract probe repair check; do \
	    $(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$${round}_$$step \
	      ECO_STEP=$$step ECO_START=$$start ECO_SETTINGS=$(CURDIR)/flow/mtc_partition/eco_settings.tcl || exit 1; \
	    if [ $$step = probe ]; then \
	      sed -n 's/.*DRT-1010.* on net \(.*\)$$/\1/p' $(PARTITION_LOGS)/5_4_eco$${round}_probe.log | sort -u > $(PARTITION_OBJECTS)/eco_reroute.txt; \
	      echo "partition: round $$round, $$(wc -l < $(PARTITION_OBJECTS)/eco_reroute.txt) wires that the router cannot read back"; \
	    fi; \
	  done; \
	  cp $(PARTITION_REPORTS)/eco.rpt $(PARTITION_REPORTS)/eco_round$$round.rpt; \
	done
	cp $(PARTITION_RESULTS)/5_4_eco.odb $(PARTITION_RESULTS)/5_route.odb
	cp $(PARTITION_RESULTS)/5_4_eco.sdc $(PARTITION_RESULTS)/5_route.sdc
	touch $@

$(STAMPS)/partition-final.done: $(STAMPS)/partition-eco.done
	@echo "partition: extraction, final report and GDS"
	$(PARTITION_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(IMAGE) --lef $(IMAGE_LEFS) --def $(PARTITION_RESULTS)/6_final.def --out $(PARTITION_RESULTS)/6_final.png
	touch $@

# Take the views from the routed partition
# PARTITION_VIEW_SOURCE=4_cts lets the top start from the clock tree
# database before the partition is routed. Before the tree, the timing
# model would count the unbuffered clock net as the partition's clock
# latency (5.6 ns). Each corner's view is written in a session of its own.
PARTITION_VIEW_STAGE = $(if $(filter 4_cts,$(PARTITION_VIEW_SOURCE)),partition-cts,partition-final)
$(STAMPS)/partition-abstract.done: $(STAMPS)/$(PARTITION_VIEW_STAGE).done $(STAMPS)/partition-abstract.sha256
	@echo "partition: abstract views from $(PARTITION_VIEW_SOURCE)"
	for corner in slow typ fast; do \
	  $(PARTITION_FLOW) CORNERS=$$corner VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done
	touch $@

# Top stages
.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-final top-abstract
top-synth: $(STAMPS)/top-synth.done
top-floorplan: $(STAMPS)/top-floorplan.done
top-gpl: $(STAMPS)/top-gpl.done
top-place: $(STAMPS)/top-place.done
top-cts: $(STAMPS)/top-cts.done
top-grt: $(STAMPS)/top-grt.done
top-route: $(STAMPS)/top-route.done
top-eco: $(STAMPS)/top-eco.done
top-final: $(STAMPS)/top-final.done
top-abstract: $(STAMPS)/top-abstract.done

# Synthesis keeps the partition as a black box, so it needs no view of it
$(STAMPS)/top-synth.done: $(STAMPS)/top-synth.sha256
	@echo "top: synthesis"
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys
	touch $@

# The top's layout takes the partition's outline, pins and scan segments
# from its views, and its clock tree the partition's register latency. Each
# is followed by content, so that a partition change that leaves them as
# they were (an ECO inside it) redoes only the top's GDS. The top's repair
# times the partition by the Liberty views present when it runs; sign-off
# times it by the final ones.
$(STAMPS)/partition-outline.sha256: $(STAMPS)/partition-abstract.done
	@{ sha256sum $(PARTITION_RESULTS)/mtc_partition.lef $(PARTITION_RESULTS)/scan_chains.txt; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition outline, pins or scan segments changed"; fi

$(STAMPS)/partition-latency.sha256: $(STAMPS)/partition-abstract.done
	@{ sha256sum $(PARTITION_RESULTS)/mtc_partition_{slow,typ,fast}.latency; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition register latency changed"; fi

$(STAMPS)/top-floorplan.done: $(STAMPS)/top-synth.done $(STAMPS)/partition-outline.sha256 $(STAMPS)/top-floorplan.sha256
	@echo "top: floorplan, scan flip-flops, partitions, macros, pins and power grid"
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

$(STAMPS)/top-gpl.done: $(STAMPS)/top-floorplan.done $(STAMPS)/top-place.sha256
	@echo "top: global placement, scan stitching and checks"
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_3_checks
	touch $@

$(STAMPS)/top-place.done: $(STAMPS)/top-gpl.done
	@echo "top: repair, detailed placement and placed timing"
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(IMAGE) --lef $(IMAGE_LEFS) $(PARTITION_RESULTS)/mtc_partition.lef --def $(TOP_RESULTS)/3_place.def --out $(TOP_RESULTS)/3_place.png
	touch $@

$(STAMPS)/top-cts.done: $(STAMPS)/top-place.done $(STAMPS)/partition-latency.sha256 $(STAMPS)/top-cts.sha256
	@echo "top: clock trunk, tree and repair"
	$(TOP_FLOW) do-cts
	touch $@

$(STAMPS)/top-grt.done: $(STAMPS)/top-cts.done $(STAMPS)/top-grt.sha256
	@echo "top: partition pin diodes, global route and repair"
	$(TOP_FLOW) do-5_1_grt
	touch $@

$(STAMPS)/top-route.done: $(STAMPS)/top-grt.done $(STAMPS)/top-route.sha256
	@echo "top: detailed route and fill cells"
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The top's GDS takes in the routed partition's
$(STAMPS)/top-eco.done: $(STAMPS)/top-route.done $(STAMPS)/top-eco.sha256
	@echo "top: ECO on the routed database"
	rm -f $(TOP_OBJECTS)/eco_reroute.txt
	for step in extract probe repair check; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$step \
	    ECO_STEP=$$step ECO_SETTINGS=$(CURDIR)/flow/mtc_top/eco_settings.tcl; \
	  if [ $$step = probe ]; then \
	    sed -n 's/.*DRT-1010.* on net \(.*\)$$/\1/p' $(TOP_LOGS)/5_4_eco_probe.log | sort -u > $(TOP_OBJECTS)/eco_reroute.txt; \
	    echo "top: $$(wc -l < $(TOP_OBJECTS)/eco_reroute.txt) wires that the router cannot read back"; \
	  fi; \
	done
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc
	touch $@

$(STAMPS)/top-final.done: $(STAMPS)/top-eco.done $(STAMPS)/partition-final.done
	@echo "top: extraction, final report and GDS"
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(IMAGE) --lef $(IMAGE_LEFS) $(PARTITION_RESULTS)/mtc_partition.lef --def $(TOP_RESULTS)/6_final.def \
	  --out $(TOP_RESULTS)/6_final.png
	touch $@

# Clock tree paths of the top's view at corner $(1), from the top's
# results, objects and logs in $(2), $(3) and $(4)
define view_clock_paths
	VIEW_CORNER=$(1) VIEW_LIB=$(2)/mtc_top_$(1).lib VIEW_LIBS="$(call flow_libraries,$(1))" VIEW_WORK=$(3)/views \
	  VIEW_PARTITION_NETLIST=$(3)/views/mtc_partition.v VIEW_PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	  VIEW_TOP_NETLIST=$(3)/views/mtc_top.v VIEW_TOP_SPEF=$(2)/6_final.spef \
	  VIEW_SDC=$(CURDIR)/constraints/mtc_top/func.sdc \
	  sta -no_splash -threads 1 -exit flow/mtc_top/view_clock_paths.tcl > $(4)/views_clock_paths_$(1).log 2>&1 || true
	@grep '^view_clock_paths:' $(4)/views_clock_paths_$(1).log || true
	@grep -q '^view_clock_paths: wrote' $(4)/views_clock_paths_$(1).log || \
	  { grep -m5 -E '^(Error|ERROR)' $(4)/views_clock_paths_$(1).log; echo "top: flat clock tree paths failed at $(1)"; exit 1; }
endef

# Netlists of both levels for the top views' clock tree paths, into $(1)
define view_netlists
	mkdir -p $(1)/views
	HANDOFF_DB=$(PARTITION_RESULTS)/6_final.odb HANDOFF_OUT=$(1)/views/mtc_partition.v \
	  openroad -no_splash -no_init -threads 1 -exit flow/common/write_handoff_netlist.tcl > $(2)/views_netlist_mtc_partition.log 2>&1
	HANDOFF_DB=$(3)/6_final.odb HANDOFF_OUT=$(1)/views/mtc_top.v \
	  openroad -no_splash -no_init -threads 1 -exit flow/common/write_handoff_netlist.tcl > $(2)/views_netlist_mtc_top.log 2>&1
endef

# The top's views then get their clock tree paths from a flat session of
# both levels' final databases, one corner at a time, because
# write_timing_model stops each path at the partitions' clock pins.
$(STAMPS)/top-abstract.done: $(STAMPS)/top-final.done $(STAMPS)/top-abstract.sha256
	@echo "top: abstract views"
	for corner in slow typ fast; do \
	  $(TOP_FLOW) CORNERS=$$corner VIEW_SOURCE=6_final \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done
	@echo "top: flat clock tree paths of the views"
	$(call view_netlists,$(TOP_OBJECTS),$(TOP_LOGS),$(TOP_RESULTS))
	$(call view_clock_paths,slow,$(TOP_RESULTS),$(TOP_OBJECTS),$(TOP_LOGS))
	$(call view_clock_paths,typ,$(TOP_RESULTS),$(TOP_OBJECTS),$(TOP_LOGS))
	$(call view_clock_paths,fast,$(TOP_RESULTS),$(TOP_OBJECTS),$(TOP_LOGS))
	touch $@

.PHONY: all
all: partition-final top-final

# Figures of one stage for the run records, for example STAGE=5_1_grt
STAGE ?= 6_final
.PHONY: partition-report top-report
partition-report:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) REPORT_SOURCE=$(STAGE)

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) REPORT_SOURCE=$(STAGE)

# Register clock arrivals of one stage with their branch, gate level and
# distance from the clock pin, in reports/clock_spread_STAGE.csv
.PHONY: partition-clock-spread top-clock-spread
partition-clock-spread:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_spread.tcl RUN_LOG_NAME_STEM=clock_spread_$(STAGE) REPORT_SOURCE=$(STAGE)

top-clock-spread:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_spread.tcl RUN_LOG_NAME_STEM=clock_spread_$(STAGE) REPORT_SOURCE=$(STAGE)

# Picture of the routed top drawn from its merged GDS, partitions included
# The standard cells are shaded by their share of each 20 um square,
# because their own outlines merge into one grey area at the die's scale.
.PHONY: top-gds-picture
top-gds-picture: $(STAMPS)/top-final.done
	$(PYTHON_EXE) flow/common/layout_image.py --layout $(TOP_RESULTS)/6_final.gds --density 20 --width 1600 \
	  --out $(TOP_RESULTS)/6_final_gds.png

# Ports that the constraints hold by case analysis, and the repaired
# trees of those that the functional mode holds
.PHONY: top-held-ports
top-held-ports:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_held_ports.tcl RUN_LOG_NAME_STEM=held_ports_$(STAGE) REPORT_SOURCE=$(STAGE)

# ECO 1's make files, mk/eco.mk and mk/eco_checks.mk, stay in the tree
# outside the build: the RTL now holds its change, and they run at commit
# 28bda3e, on the RTL of release 1.1 (README, Releases).
include mk/handoff.mk

# Sign-off
# Each level is built to GDS and judged in full, the partition first. The
# project's own checks run on the routed databases and netlists, and every
# one of them runs even when an earlier one fails. SIGNOFF_FLAGS passes
# options to both runs. A release takes --release, which holds the figures
# to runs/signoff.csv, and --record renews that file in a run of its own,
# because signoff refuses the two together.
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff
PARTITION_FINAL = $(PARTITION_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final
PARTITION_LOGS = $(WORK)/mtc_partition/logs/ihp-sg13g2/mtc_partition/base
TOP_LOGS = $(WORK)/mtc_top/logs/ihp-sg13g2/mtc_top/base
POST_ROUTE_CHECKS ?= \
  "scripts/check_utilization $(PARTITION_FINAL).odb" \
  "scripts/check_hold_buffers --logs $(PARTITION_LOGS) $(PARTITION_FINAL).odb --logs $(TOP_LOGS) $(TOP_FINAL).odb" \
  "scripts/check_scan_wire $(PARTITION_FINAL).odb $(TOP_FINAL).odb" \
  "scripts/antenna_deck $(TOP_FINAL).gds --topcell mtc_top"
# The flat checks read the parasitics of each level's sign-off output, so
# they follow the two sign-off runs. The others read
# only the routed databases and netlists.
FLAT_CHECKS ?= \
  "scripts/flat_timing --top $(SIGNOFF_OUT)/mtc_top --partition $(SIGNOFF_OUT)/mtc_partition" \
  "scripts/clock_tree --top $(SIGNOFF_OUT)/mtc_top --partition $(SIGNOFF_OUT)/mtc_partition" \
  "scripts/scan_enable_timing --top $(SIGNOFF_OUT)/mtc_top --partition $(SIGNOFF_OUT)/mtc_partition" \
  "scripts/ir_drop_workloads --top $(SIGNOFF_OUT)/mtc_top --partition $(SIGNOFF_OUT)/mtc_partition"
LAYOUT_CHECKS = \
  "scripts/check_floorplan $(PARTITION_RESULTS)/3_3_place_gp.odb" \
  "scripts/check_scan $(PARTITION_FINAL).odb --chains $(PARTITION_RESULTS)/scan_chains.txt" \
  "scripts/check_scan $(TOP_FINAL).odb --chains $(TOP_RESULTS)/scan_chains.txt --partition-chains $(PARTITION_RESULTS)/scan_chains.txt" \
  "scripts/scan_shift --chains $(PARTITION_RESULTS)/scan_chains.txt $(PARTITION_FINAL).v" \
  "scripts/scan_shift --chains $(TOP_RESULTS)/scan_chains.txt $(TOP_FINAL).v --partition-chains $(PARTITION_RESULTS)/scan_chains.txt --partition-netlist $(PARTITION_FINAL).v" \
  "scripts/check_reset_x --netlist $(TOP_FINAL).v --partition-netlist $(PARTITION_FINAL).v" \
  "tests/latency/run.sh" \
  "scripts/bist_gatesim --netlist $(TOP_FINAL).v --partition-netlist $(PARTITION_FINAL).v" \
  $(POST_ROUTE_CHECKS)
PROJECT_CHECKS = $(LAYOUT_CHECKS) $(FLAT_CHECKS)

.PHONY: signoff signoff-partition signoff-top signoff-checks signoff-checks-layout signoff-checks-flat
# The partition's sign-off runs beside the top's flow, and the checks that
# read only the databases and netlists run beside the top's sign-off. Every
# step runs even when an earlier one fails (-k).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-partition top-final || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-top signoff-checks-layout || status=1; \
	$(MAKE) --no-print-directory signoff-checks-flat || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: PASS"; fi; \
	exit $$status

signoff-partition: $(STAMPS)/partition-final.done
	signoff run signoff/mtc_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mtc_partition

signoff-top: $(STAMPS)/top-final.done
	signoff run signoff/mtc_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mtc_top

# Run a list of checks, each even when an earlier one fails
define run_checks
	@failed=0; \
	for check in $(1); do \
	  echo "signoff-checks: $$check"; \
	  if $$check; then echo "signoff-checks: PASS $$check"; \
	  else echo "signoff-checks: FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff-checks: $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff-checks: $(STAMPS)/partition-final.done $(STAMPS)/top-final.done
	$(call run_checks,$(PROJECT_CHECKS))

signoff-checks-layout: $(STAMPS)/partition-final.done $(STAMPS)/top-final.done
	$(call run_checks,$(LAYOUT_CHECKS))

signoff-checks-flat: $(STAMPS)/partition-final.done $(STAMPS)/top-final.done
	$(call run_checks,$(FLAT_CHECKS))

# Gate-level BIST with the slow corner's delays
# The SDF names the antenna diodes of sign-off's netlists, so the simulation
# reads those netlists too. It takes about half an hour on one thread and is
# not part of make signoff.
BIST_SDF_DIR ?= build/checks/bist_sdf
BIST_SDF_NETLISTS = --netlist $(SIGNOFF_OUT)/mtc_top/layout/final.v --partition-netlist $(SIGNOFF_OUT)/mtc_partition/layout/final.v
.PHONY: bist-sdf
bist-sdf:
	mkdir -p $(BIST_SDF_DIR)
	FLAT_LIBS="$$(bash -c 'source scripts/flat_inputs.sh && corner_libraries slow')" FLAT_SDC=constraints/mtc_top/bist.sdc \
	  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/mtc_top/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_OUT)/mtc_top/parasitics/slow_1p08V_125C.spef \
	  FLAT_PARTITION_NETLIST=$(SIGNOFF_OUT)/mtc_partition/layout/final.v \
	  FLAT_PARTITION_SPEF=$(SIGNOFF_OUT)/mtc_partition/parasitics/slow_1p08V_125C.spef \
	  BIST_SDF=$(BIST_SDF_DIR)/flat_slow.sdf sta -no_splash -threads 1 -exit scripts/write_bist_sdf.tcl
	OUT=$(BIST_SDF_DIR) scripts/bist_gatesim $(BIST_SDF_NETLISTS) --sdf $(BIST_SDF_DIR)/flat_slow.sdf --only sdf

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)
