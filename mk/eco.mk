# ECO 1: the packet header, on release 1.1's routed top

ECO1 = $(CURDIR)/build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_TREES = rtl tb model tests designs
ECO1_WORK = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_WORK)/results/ihp-sg13g2/mtc_top/base
ECO1_OBJECTS = $(ECO1_WORK)/objects/ihp-sg13g2/mtc_top/base
ECO1_REPORTS = $(ECO1_WORK)/reports/ihp-sg13g2/mtc_top/base
ECO1_LOGS = $(ECO1_WORK)/logs/ihp-sg13g2/mtc_top/base
ECO1_VERILOG = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mtc_top.json))
ECO1_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtc_top/config.mk WORK_HOME=$(ECO1_WORK) PARTITION_VIEWS=$(PARTITION_RESULTS) \
  VERILOG_FILES="$(ECO1_VERILOG)"

# Settings of the layout patch
# The new flip-flops go into the top chains that pass the collector, and
# the diode goes on the memory pin that the stricter antenna deck lists on
# release 1.1's top.
ECO1_PREFIX = eco1_
ECO1_SCAN_CHAINS = 12 13 14 15
ECO1_DIODE_PINS = u_collector/u_buffer1/u_macro/B_DIN[21]
ECO1_MAX_FANOUT = 8
# Setup margin (ns) of the patch's repair on estimated wires before routing
ECO1_PRE_ROUTE_MARGIN = 0.3

.PHONY: eco1-source eco1-synth eco1-plan eco1-patch eco1-repair eco1-final eco1-abstract

# Copy the frozen sources and apply the ECO's patches to the copy
# The copy is written beside the old one and only changed files are
# replaced, so the stages below see a file as new only when its content is.
eco1-source:
	@rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new
	@cp -r $(ECO1_TREES) $(ECO1)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch --quiet --batch --forward -p1 -d $(ECO1)/src.new < $$patch || { echo "eco1: FAIL $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO1)/src.new -name '*.orig' -delete
	@mkdir -p $(ECO1_SRC)
	@rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1)/src.new
	@echo "eco1: patched sources in $(ECO1_SRC)"
	@python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	design["files"] = [prefix + name for name in design["files"]]; \
	design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	design["model"] = prefix + design["model"]; \
	json.dump(design, open(sys.argv[3] + ".new", "w"), indent=2)' \
	  $(ECO1_SRC)/designs/mtc_top.json build/eco1/src/ $(ECO1)/mtc_top-eco1.json
	@cmp -s $(ECO1)/mtc_top-eco1.json.new $(ECO1)/mtc_top-eco1.json && rm $(ECO1)/mtc_top-eco1.json.new || mv $(ECO1)/mtc_top-eco1.json.new $(ECO1)/mtc_top-eco1.json
	@echo "eco1: design description in $(ECO1)/mtc_top-eco1.json"

# Inputs of each stage, by content
$(STAMPS)/eco1-synth.sha256: eco1-source
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_VERILOG) constraints/mtc_top/func.sdc flow/mtc_top/flow.sdc $(SYNTH_COMMON) flow/mtc_top/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1-synth: inputs changed"; fi
$(eval $(call content_rule,eco1-plan,scripts/eco_flatten scripts/eco_cones flow/common/eco_layout_nets.tcl,$(ECO1_PREFIX)))
$(eval $(call content_rule,eco1-patch,flow/common/eco_patch.tcl $(TOP_ROUTE),$(ECO1_SCAN_CHAINS) $(ECO1_DIODE_PINS) $(ECO1_MAX_FANOUT) $(ECO1_PRE_ROUTE_MARGIN)))
$(eval $(call content_rule,eco1-repair,$(TOP_ECO) flow/mtc_top/eco1_settings.tcl))
$(eval $(call content_rule,eco1-abstract,$(TOP_ABSTRACT)))

eco1-synth: $(STAMPS)/eco1-synth.done
eco1-plan: $(STAMPS)/eco1-plan.done
eco1-patch: $(STAMPS)/eco1-patch.done
eco1-repair: $(STAMPS)/eco1-repair.done
eco1-final: $(STAMPS)/eco1-final.done
eco1-abstract: $(STAMPS)/eco1-abstract.done

# Synthesize the patched RTL with release 1.1's settings
$(STAMPS)/eco1-synth.done: $(STAMPS)/eco1-synth.sha256
	@echo "eco1: synthesis of the patched RTL"
	$(ECO1_FLOW) clean_synth
	$(ECO1_FLOW) do-yosys-canonicalize do-yosys
	touch $@

# Plan the patch from release 1.1's synthesized netlist and the new one
$(STAMPS)/eco1-plan.done: $(STAMPS)/eco1-synth.done $(STAMPS)/top-final.done $(STAMPS)/eco1-plan.sha256
	@echo "eco1: plan of the layout patch"
	mkdir -p $(ECO1_OBJECTS)
	scripts/eco_flatten $(TOP_RESULTS)/1_2_yosys.v $(PARTITION_RESULTS)/mtc_partition_typ.lib $(ECO1_OBJECTS)/old_netlist.json
	scripts/eco_flatten $(ECO1_RESULTS)/1_2_yosys.v $(PARTITION_RESULTS)/mtc_partition_typ.lib $(ECO1_OBJECTS)/new_netlist.json
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_LAYOUT_NETS=$(ECO1_OBJECTS)/layout_nets.txt \
	  openroad -no_splash -threads 1 -exit flow/common/eco_layout_nets.tcl
	scripts/eco_cones --old $(ECO1_OBJECTS)/old_netlist.json --new $(ECO1_OBJECTS)/new_netlist.json \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --layout-nets $(ECO1_OBJECTS)/layout_nets.txt \
	  --prefix $(ECO1_PREFIX) --out $(ECO1_OBJECTS)/eco_plan.json --tcl $(ECO1_OBJECTS)/eco_plan.tcl
	touch $@

# Patch a copy of release 1.1's final database and route the changed nets
$(STAMPS)/eco1-patch.done: $(STAMPS)/eco1-plan.done $(STAMPS)/eco1-patch.sha256
	@echo "eco1: layout patch on release 1.1's final top"
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_3_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_3_eco_start.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/5_3_eco_start_chains.txt
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=5_3_eco_patch \
	  ECO_START_ODB=5_3_eco_start.odb ECO_START_SDC=5_3_eco_start.sdc ECO_START_CHAINS=5_3_eco_start_chains.txt ECO_MAX_FANOUT=$(ECO1_MAX_FANOUT) ECO_PRE_ROUTE_MARGIN=$(ECO1_PRE_ROUTE_MARGIN) \
	  ECO_PLAN=$(ECO1_OBJECTS)/eco_plan.tcl ECO_PREFIX=$(ECO1_PREFIX) ECO_SCAN_CHAINS="$(ECO1_SCAN_CHAINS)" \
	  ECO_DIODE_PINS="$(ECO1_DIODE_PINS)"
	touch $@

# Repair on extracted parasitics with the top's own ECO stage
$(STAMPS)/eco1-repair.done: $(STAMPS)/eco1-patch.done $(STAMPS)/eco1-repair.sha256
	@echo "eco1: repair on extracted parasitics"
	rm -f $(ECO1_OBJECTS)/eco_reroute.txt
	for step in extract probe repair check; do \
	  $(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$step \
	    ECO_STEP=$$step ECO_SETTINGS=$(CURDIR)/flow/mtc_top/eco1_settings.tcl ECO_NEW_CELLS=$(ECO1_RESULTS)/eco_patch_cells.txt; \
	  if [ $$step = probe ]; then \
	    sed -n 's/.*DRT-1010.* on net \(.*\)$$/\1/p' $(ECO1_LOGS)/5_4_eco_probe.log | sort -u > $(ECO1_OBJECTS)/eco_reroute.txt; \
	    echo "eco1: $$(wc -l < $(ECO1_OBJECTS)/eco_reroute.txt) wires that the router cannot read back"; \
	  fi; \
	done
	cp $(ECO1_RESULTS)/5_4_eco.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/5_4_eco.sdc $(ECO1_RESULTS)/5_route.sdc
	touch $@

# Write the final database, its report and the GDS
$(STAMPS)/eco1-final.done: $(STAMPS)/eco1-repair.done
	@echo "eco1: final report and GDS"
	$(ECO1_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(IMAGE) --lef $(IMAGE_LEFS) $(PARTITION_RESULTS)/mtc_partition.lef --def $(ECO1_RESULTS)/6_final.def \
	  --out $(ECO1_RESULTS)/6_final.png
	touch $@

# Write the ECO'd top's abstract views, one corner a session
$(STAMPS)/eco1-abstract.done: $(STAMPS)/eco1-final.done $(STAMPS)/eco1-abstract.sha256
	@echo "eco1: abstract views"
	for corner in slow typ fast; do \
	  $(ECO1_FLOW) CORNERS=$$corner VIEW_SOURCE=6_final \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done
	@echo "eco1: flat clock tree paths of the views"
	$(call view_netlists,$(ECO1_OBJECTS),$(ECO1_LOGS),$(ECO1_RESULTS))
	$(call view_clock_paths,slow,$(ECO1_RESULTS),$(ECO1_OBJECTS),$(ECO1_LOGS))
	$(call view_clock_paths,typ,$(ECO1_RESULTS),$(ECO1_OBJECTS),$(ECO1_LOGS))
	$(call view_clock_paths,fast,$(ECO1_RESULTS),$(ECO1_OBJECTS),$(ECO1_LOGS))
	touch $@

# List the cells that the ECO added and removed, for sign-off's [frozen]
# table, and hold the committed table to it
ECO1_FROZEN = signoff/mtc_top-eco1.frozen.toml
.PHONY: eco1-frozen
eco1-frozen: $(STAMPS)/eco1-final.done
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_FINAL_DB=$(ECO1_RESULTS)/6_final.odb \
	  ECO_START_NAME=build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/6_final.odb ECO_FROZEN=$(ECO1)/frozen.toml \
	  openroad -no_splash -threads 1 -exit flow/common/eco_frozen_list.tcl
	@cmp -s $(ECO1)/frozen.toml $(ECO1_FROZEN) || \
	  { echo "eco1: FAIL the ECO's added and removed cells differ from $(ECO1_FROZEN); see $(ECO1)/frozen.toml"; exit 1; }
	@echo "eco1: $(ECO1_FROZEN) lists the ECO's cells"

.PHONY: eco1-unit

# Run the unit testbenches on the patched copy, each also on its mutated copies
eco1-unit: eco1-source
	@for unit in history scatter_add collector; do \
	  OUT=$(ECO1)/unit $(ECO1_SRC)/tests/unit/run.sh $$unit || exit 1; \
	  OUT=$(ECO1)/unit $(ECO1_SRC)/tests/unit/run.sh $$unit --mutant || exit 1; \
	done
