# Project checks and continuous integration

SIGNOFF_CORES ?= 4
PARTITION_PLACE_TARGET ?= partition-gpl
TOP_SYNTH_TARGET ?= top-synth
PARTITION_PLACED ?= build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base/3_3_place_gp.odb
PARTITION_CHAINS ?= build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base/scan_chains.txt
TOP_SYNTHESIZED ?= build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/1_2_yosys.v
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CHECK_DIR = build/constraints/ci

# Print the time that a step took
step_time = echo "ci: $(1) took $$(( $$(date +%s) - start )) s"

.PHONY: ci ci-count ci-signoff-partition ci-signoff-top ci-latency ci-model ci-place ci-top-synth \
  ci-early-partition ci-early-top ci-floorplan ci-floorplan-case ci-unit ci-scan ci-scan-case \
  ci-reset-x ci-reset-x-case ci-sram-models ci-bench-mutants bench-mutants lef-pins

# Run everything that CI holds a landing to
CI_STEPS = ci-model ci-latency ci-unit ci-bench-mutants ci-signoff-partition ci-signoff-top ci-early-partition ci-early-top ci-floorplan \
  ci-floorplan-case ci-scan ci-scan-case ci-reset-x ci-reset-x-case ci-sram-models

ci: $(CI_STEPS)

# Count the steps, for the summary line of CI
ci-count:
	@echo $(words $(CI_STEPS))

# Run the benches and their checks at each level
ci-signoff-partition:
	@start=$$(date +%s); status=0; \
	signoff run signoff/mtc_partition.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/mtc_partition.ci || status=$$?; \
	$(call step_time,$@); exit $$status

ci-signoff-top:
	@start=$$(date +%s); status=0; \
	signoff run signoff/mtc_top.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/mtc_top.ci || status=$$?; \
	$(call step_time,$@); exit $$status

# Run the latency simulation
ci-latency:
	@start=$$(date +%s); status=0; \
	tests/latency/run.sh || status=$$?; \
	$(call step_time,$@); exit $$status

# Run the unit testbenches of the history loop and the scatter-add, each
# also on its mutated copy
ci-unit:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory unit || status=$$?; \
	$(call step_time,$@); exit $$status

# Run the top-level bench on mutated copies of the RTL, each of which must fail its test
bench-mutants:
	tests/bench/run.sh

ci-bench-mutants:
	@start=$$(date +%s); status=0; \
	tests/bench/run.sh || status=$$?; \
	$(call step_time,$@); exit $$status

# Run the reference model's unit tests
ci-model:
	@start=$$(date +%s); status=0; \
	python3 model/test_mtc_model.py || status=$$?; \
	$(call step_time,$@); exit $$status

# Take the partition through global placement, where the flow checks its constraints and supplies
ci-place:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $(PARTITION_PLACE_TARGET) || status=$$?; \
	$(call step_time,$@); exit $$status

# Synthesize the top, which CI does not place
ci-top-synth:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $(TOP_SYNTH_TARGET) || status=$$?; \
	$(call step_time,$@); exit $$status

# Hold each level's constraints to its limits before routing
ci-early-partition: ci-place
	@start=$$(date +%s); status=0; \
	signoff run signoff/mtc_partition.toml --early $(PARTITION_PLACED) -j $(SIGNOFF_CORES) || status=$$?; \
	$(call step_time,$@); exit $$status

ci-early-top: ci-top-synth
	@start=$$(date +%s); status=0; \
	signoff run signoff/mtc_top.toml --early $(TOP_SYNTHESIZED) -j $(SIGNOFF_CORES) || status=$$?; \
	$(call step_time,$@); exit $$status

# Hold the placed partition and the flow settings to the floorplan and scan plan
ci-floorplan: ci-place
	@start=$$(date +%s); status=0; \
	scripts/check_floorplan $(PARTITION_PLACED) || status=$$?; \
	$(call step_time,$@); exit $$status

# Show that the floorplan check fails on a partition with a rotated macro
ci-floorplan-case: ci-place
	@mkdir -p $(CHECK_DIR)
	SOURCE_DB=$(PARTITION_PLACED) BAD_DB=$(CHECK_DIR)/rotated.odb \
	  openroad -no_splash -exit tests/cases/floorplan_rotated_macro.tcl
	@if scripts/check_floorplan $(CHECK_DIR)/rotated.odb >$(CHECK_DIR)/rotated.log 2>&1; then \
	  echo "ci: the floorplan check passed a rotated macro"; exit 1; \
	fi
	@grep '^FAIL orientation' $(CHECK_DIR)/rotated.log
	@echo "ci: the floorplan check fails the rotated macro, as it must"

# Hold the placed partition's scan segments to the scan plan
ci-scan: ci-place
	@start=$$(date +%s); status=0; \
	scripts/check_scan $(PARTITION_PLACED) --chains $(PARTITION_CHAINS) || status=$$?; \
	$(call step_time,$@); exit $$status

# Show that the scan check fails on a segment without its lockup latch
ci-scan-case: ci-place
	@mkdir -p $(CHECK_DIR)
	SOURCE_DB=$(PARTITION_PLACED) BAD_DB=$(CHECK_DIR)/missing_lockup.odb \
	  openroad -no_splash -exit tests/cases/scan/missing_lockup.tcl
	@if scripts/check_scan $(CHECK_DIR)/missing_lockup.odb >$(CHECK_DIR)/missing_lockup.log 2>&1; then \
	  echo "ci: the scan check passed a segment without its lockup latch"; exit 1; \
	fi
	@grep 'FAIL lockups' $(CHECK_DIR)/missing_lockup.log
	@echo "ci: the scan check fails the missing lockup latch, as it must"

# Run the four-state reset check on the RTL
ci-reset-x:
	@start=$$(date +%s); status=0; \
	OUT=$(CURDIR)/$(CHECK_DIR)/reset_x scripts/check_reset_x || status=$$?; \
	$(call step_time,$@); exit $$status

# Show that the reset check fails with core_rst_n left floating
ci-reset-x-case:
	@mkdir -p $(CHECK_DIR)
	@if OUT=$(CURDIR)/$(CHECK_DIR)/reset_x_case scripts/check_reset_x --plusargs tests/cases/scan/reset_x_core_undriven.args \
	  >$(CHECK_DIR)/reset_x_case.log 2>&1; then \
	  echo "ci: the reset check passed with core_rst_n floating"; exit 1; \
	fi
	@grep 'FAIL' $(CHECK_DIR)/reset_x_case.log | head -3
	@echo "ci: the reset check fails with core_rst_n floating, as it must"

# Compare the bench's memory models with the kit's, and see an injected fault
ci-sram-models:
	@start=$$(date +%s); status=0; \
	tb/check_sram_models.sh || status=$$?; \
	$(call step_time,$@); exit $$status

# Hold the flow's abstract views to pin access, and see the check fail on
# a blockage over the pins
# The views are read as they stand, so build them first (make top-abstract).
FLOW_LEFS = build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base/mtc_partition.lef \
  build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/mtc_top.lef
lef-pins:
	@mkdir -p $(CHECK_DIR)
	scripts/check_lef_pins $(FLOW_LEFS)
	@for lef in $(FLOW_LEFS); do \
	  edited=$(CHECK_DIR)/$$(basename $$lef .lef)_blockage_over_pins.lef; \
	  awk -f tests/cases/handoff/lef_blockage_over_pins.awk $$lef > $$edited; \
	  if scripts/check_lef_pins $$edited > $$edited.log 2>&1; then \
	    echo "lef-pins: the check passed $$edited"; exit 1; \
	  fi; \
	  grep '^FAIL' $$edited.log; \
	  echo "lef-pins: the check fails $$edited, as it must"; \
	done
