# Hand-off views

# Sources of the views
# Each level's GDS, LEF, Liberty and database come from its flow results,
# and its parasitics from the sign-off run that judged that database. To
# build the hand-off from copies while the flow rewrites its results, point
# the results at the copies and empty HANDOFF_VIEWS_DONE.
HANDOFF_PARTITION_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_VIEWS_DONE ?= $(STAMPS)/partition-abstract.done $(STAMPS)/top-abstract.done
SIGNOFF_OUT ?= build/signoff
HANDOFF_SIGNOFF_mtc_partition ?= $(SIGNOFF_OUT)/mtc_partition
HANDOFF_SIGNOFF_mtc_top ?= $(SIGNOFF_OUT)/mtc_top
HANDOFF_JOBS ?= 4
HANDOFF_LOGS = $(HANDOFF)/logs

# Liberty for writing the constraints
# These are the views that the flow and sign-off read, so that each port
# budget counts from the register that sign-off chose.
HANDOFF_LIBERTY = $(foreach corner,slow typ fast,$(addprefix --liberty $(corner)=,$(call flow_libraries,$(corner))))
HANDOFF_PARTITION_LIBERTY = $(foreach corner,slow typ fast,--liberty $(corner)=$(HANDOFF)/mtc_partition/mtc_partition_$(corner).lib)

# Antenna areas of the cells, for the pins of each level's LEF
# The flow's copy of the kit's cell LEF, which the levels were built with.
HANDOFF_CELL_LEF = --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Pin functions of the kit's standard cells, for following the scan chains
HANDOFF_CELL_FUNCTIONS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Hand-off of one level: $(1) level, $(2) its results, $(3) more Liberty
# The sign-off run must have judged the same database and, at the top, the
# same partition views, and each level's abstract views must be newer than
# its database. A top database of another folder, such as the ECO's
# [frozen] start, is not one that the hand-off writes, and is left out; the
# run must then name the GDS of the same folder, which a [frozen] start
# never has, so that a sign-off run of the ECO does not pass for release
# 1.1's top.
define handoff_level
	@echo "handoff: $(1) from $(2)"
	@test -f $(HANDOFF_SIGNOFF_$(1))/report.json || \
	  { echo "handoff: FAIL no sign-off output in $(HANDOFF_SIGNOFF_$(1)); run its sign-off or set SIGNOFF_OUT"; exit 1; }
	@jq -r --arg top "$(patsubst $(CURDIR)/%,%,$(HANDOFF_TOP_RESULTS))/" \
	  '.inputs | to_entries[] | select(.key | test("/base/(6_final[.](odb|gds)|mtc_partition([.]lef|_(slow|typ|fast)[.]lib))$$")) | select((.key | test("/mtc_top/base/") | not) or (.key | startswith($$top))) | "\(.value)  \(.key)"' \
	  $(HANDOFF_SIGNOFF_$(1))/report.json | \
	  sed -E 's#  .*/mtc_partition/base/#  $(HANDOFF_PARTITION_RESULTS)/#; s#  .*/mtc_top/base/#  $(HANDOFF_TOP_RESULTS)/#' > $(HANDOFF_LOGS)/$(1)_signed.sha256
	@grep -q '6_final.odb$$' $(HANDOFF_LOGS)/$(1)_signed.sha256 || \
	  { echo "handoff: FAIL $(HANDOFF_SIGNOFF_$(1))/report.json names no final database"; exit 1; }
	@grep -qF '  $(2)/6_final.gds' $(HANDOFF_LOGS)/$(1)_signed.sha256 || \
	  { echo "handoff: FAIL $(HANDOFF_SIGNOFF_$(1))/report.json names no final GDS beside the database of $(2)"; exit 1; }
	@sha256sum --check --quiet $(HANDOFF_LOGS)/$(1)_signed.sha256 || \
	  { echo "handoff: FAIL $(HANDOFF_SIGNOFF_$(1)) judged other files than $(2)"; exit 1; }
	@for view in $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib; do \
	  test $$view -nt $(2)/6_final.odb || { echo "handoff: FAIL $$view is older than $(2)/6_final.odb"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib $(HANDOFF)/$(1)/
	scripts/lef_antenna --db $(2)/6_final.odb --lef $(2)/$(1).lef $(HANDOFF_CELL_LEF) \
	  --out $(HANDOFF)/$(1)/$(1).lef --log $(HANDOFF_LOGS)/$(1)_lef_antenna.log
	$(foreach corner,slow typ fast,cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$(CELL_CORNER_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).v \
	  openroad -no_splash -no_init -threads 1 -exit flow/common/write_handoff_netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1
	@test ! -s $(HANDOFF_LOGS)/$(1)_netlist.log || { cat $(HANDOFF_LOGS)/$(1)_netlist.log; echo "handoff: FAIL netlist of $(1)"; exit 1; }
	scripts/write_handoff_sdc --design $(1) --db $(2)/6_final.odb --parasitics $(HANDOFF_SIGNOFF_$(1))/parasitics \
	  --constraints constraints/$(1) --out $(HANDOFF)/$(1) --logs $(HANDOFF_LOGS)/sdc --jobs $(HANDOFF_JOBS) \
	  $(HANDOFF_LIBERTY) $(3)
endef

# Hand-off views of each level
# Each level's folder gets its GDS, LEF, Liberty and parasitics at each
# corner, the routed netlist, stand-alone constraints for each mode and
# corner, and the scan chain definition. The constraints are then read
# back against those views alone. Every check runs even when an earlier
# one fails, and the folders are listed either way. The flat clock tree
# is measured again on the sign-off outputs for the top views' clock tree
# paths; its own limits are judged by make signoff, so only its figures
# count here, and a run that gives none fails the comparison.
.PHONY: handoff
handoff: $(HANDOFF_VIEWS_DONE)
	@echo "handoff: writing $(HANDOFF), parasitics from $(SIGNOFF_OUT)"
	rm -rf $(HANDOFF)/mtc_partition $(HANDOFF)/mtc_top $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_level,mtc_partition,$(HANDOFF_PARTITION_RESULTS),)
	$(call handoff_level,mtc_top,$(HANDOFF_TOP_RESULTS),$(HANDOFF_PARTITION_LIBERTY))
	@status=0; \
	scripts/scan_chain_definition --liberty $(HANDOFF_CELL_FUNCTIONS) \
	  --partition-chains $(HANDOFF_PARTITION_RESULTS)/scan_chains.txt --partition-netlist $(HANDOFF)/mtc_partition/mtc_partition.v \
	  --partition-out $(HANDOFF)/mtc_partition/mtc_partition_scan_chains.txt \
	  --top-chains $(HANDOFF_TOP_RESULTS)/scan_chains.txt --top-netlist $(HANDOFF)/mtc_top/mtc_top.v \
	  --top-out $(HANDOFF)/mtc_top/mtc_top_scan_chains.txt || status=1; \
	scripts/check_handoff_sdc $(HANDOFF)/mtc_partition --signoff $(HANDOFF_SIGNOFF_mtc_partition) \
	  --jobs $(HANDOFF_JOBS) --work $(HANDOFF_LOGS)/check_mtc_partition || status=1; \
	scripts/check_handoff_sdc $(HANDOFF)/mtc_top --signoff $(HANDOFF_SIGNOFF_mtc_top) --partition $(HANDOFF)/mtc_partition \
	  --jobs $(HANDOFF_JOBS) --work $(HANDOFF_LOGS)/check_mtc_top || status=1; \
	scripts/check_lef_pins $(HANDOFF)/mtc_partition/mtc_partition.lef $(HANDOFF)/mtc_top/mtc_top.lef || status=1; \
	scripts/lef_antenna --db $(HANDOFF_PARTITION_RESULTS)/6_final.odb --lef $(HANDOFF)/mtc_partition/mtc_partition.lef \
	  $(HANDOFF_CELL_LEF) --log $(HANDOFF_LOGS)/mtc_partition_lef_antenna_check.log || status=1; \
	scripts/lef_antenna --db $(HANDOFF_TOP_RESULTS)/6_final.odb --lef $(HANDOFF)/mtc_top/mtc_top.lef \
	  $(HANDOFF_CELL_LEF) --log $(HANDOFF_LOGS)/mtc_top_lef_antenna_check.log || status=1; \
	OUT=$(HANDOFF_LOGS)/clock_tree scripts/clock_tree --top $(HANDOFF_SIGNOFF_mtc_top) --partition $(HANDOFF_SIGNOFF_mtc_partition) \
	  --jobs $(HANDOFF_JOBS) > $(HANDOFF_LOGS)/clock_tree.log 2>&1; \
	scripts/check_clock_tree_path --views $(HANDOFF)/mtc_top --flat $(HANDOFF_LOGS)/clock_tree || status=1; \
	for level in mtc_partition mtc_top; do \
	  (cd $(HANDOFF)/$$level && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS); \
	done; \
	ls -l $(HANDOFF)/mtc_partition $(HANDOFF)/mtc_top; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, the views above did not pass their checks"; exit 1; fi; \
	echo "handoff: PASS"

# Show that the hand-off checks fail on broken inputs
# Each case runs against the hand-off folder that make handoff wrote.
.PHONY: handoff-cases
handoff-cases:
	@mkdir -p $(HANDOFF_LOGS)/cases
	@if scripts/check_handoff_sdc $(HANDOFF)/mtc_partition --signoff $(HANDOFF_SIGNOFF_mtc_partition) --only func \
	  --sdc tests/cases/handoff/partition_func_broken.sdc --work $(HANDOFF_LOGS)/cases/sdc > $(HANDOFF_LOGS)/cases/sdc.log 2>&1; then \
	  echo "handoff-cases: the constraints check passed a broken SDC"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_LOGS)/cases/sdc.log
	@echo "handoff-cases: the constraints check fails the broken SDC, as it must"
	@for edit in tests/cases/handoff/scan_*.awk; do \
	  edited=$(HANDOFF_LOGS)/cases/$$(basename $$edit .awk).txt; \
	  awk -f $$edit $(HANDOFF_TOP_RESULTS)/scan_chains.txt > $$edited; \
	  if cmp -s $$edited $(HANDOFF_TOP_RESULTS)/scan_chains.txt; then echo "handoff-cases: $$edit changed nothing"; exit 1; fi; \
	  if scripts/scan_chain_definition --liberty $(HANDOFF_CELL_FUNCTIONS) \
	    --partition-chains $(HANDOFF_PARTITION_RESULTS)/scan_chains.txt --partition-netlist $(HANDOFF)/mtc_partition/mtc_partition.v \
	    --partition-out $(HANDOFF_LOGS)/cases/partition.txt --top-chains $$edited \
	    --top-netlist $(HANDOFF)/mtc_top/mtc_top.v --top-out $(HANDOFF_LOGS)/cases/top.txt > $$edited.log 2>&1; then \
	    echo "handoff-cases: the scan chain definition passed $$edit"; exit 1; \
	  fi; \
	  grep '^FAIL' $$edited.log; \
	  echo "handoff-cases: the scan chain definition fails $$edit, as it must"; \
	done
	@for level in mtc_partition mtc_top; do \
	  edited=$(HANDOFF_LOGS)/cases/$${level}_blockage_over_pins.lef; \
	  awk -f tests/cases/handoff/lef_blockage_over_pins.awk $(HANDOFF)/$$level/$$level.lef > $$edited; \
	  if scripts/check_lef_pins $$edited > $$edited.log 2>&1; then \
	    echo "handoff-cases: the LEF pin check passed $$level with its pins under a blockage"; exit 1; \
	  fi; \
	  grep '^FAIL' $$edited.log; \
	  echo "handoff-cases: the LEF pin check fails $$level with its pins under a blockage, as it must"; \
	done
	@for level in mtc_partition mtc_top; do \
	  results=$(HANDOFF_PARTITION_RESULTS); [ $$level = mtc_top ] && results=$(HANDOFF_TOP_RESULTS); \
	  edited=$(HANDOFF_LOGS)/cases/$${level}_gate_area_dropped.lef; \
	  awk -f tests/cases/handoff/lef_gate_area_dropped.awk $(HANDOFF)/$$level/$$level.lef > $$edited; \
	  if cmp -s $$edited $(HANDOFF)/$$level/$$level.lef; then echo "handoff-cases: lef_gate_area_dropped.awk changed nothing"; exit 1; fi; \
	  if scripts/lef_antenna --db $$results/6_final.odb --lef $$edited $(HANDOFF_CELL_LEF) \
	    --log $$edited.openroad.log > $$edited.log 2>&1; then \
	    echo "handoff-cases: the LEF antenna check passed $$level with a gate area dropped"; exit 1; \
	  fi; \
	  grep '^FAIL' $$edited.log; \
	  echo "handoff-cases: the LEF antenna check fails $$level with a gate area dropped, as it must"; \
	done
	@edited=$(HANDOFF_LOGS)/cases/clock_tree_path; \
	rm -rf $$edited; mkdir -p $$edited; \
	cp $(HANDOFF)/mtc_top/mtc_top_typ.lib $(HANDOFF)/mtc_top/mtc_top_fast.lib $$edited/; \
	awk -f tests/cases/handoff/top_clock_tree_path_partitions_left_out.awk $(HANDOFF)/mtc_partition/mtc_partition_slow.lib \
	  $(HANDOFF)/mtc_top/mtc_top_slow.lib > $$edited/mtc_top_slow.lib; \
	if cmp -s $$edited/mtc_top_slow.lib $(HANDOFF)/mtc_top/mtc_top_slow.lib; then \
	  echo "handoff-cases: top_clock_tree_path_partitions_left_out.awk changed nothing"; exit 1; \
	fi; \
	if scripts/check_clock_tree_path --views $$edited --flat $(HANDOFF_LOGS)/clock_tree > $$edited.log 2>&1; then \
	  echo "handoff-cases: the clock tree path check passed a top view without the partitions' clock tree"; exit 1; \
	fi; \
	grep '^FAIL' $$edited.log; \
	echo "handoff-cases: the clock tree path check fails a top view without the partitions' clock tree, as it must"
