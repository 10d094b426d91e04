# Project checks of ECO 1

ECO1_RESULTS ?= $(ECO1)/flow/results/ihp-sg13g2/mtc_top/base
ECO1_LOGS ?= $(ECO1)/flow/logs/ihp-sg13g2/mtc_top/base
ECO1_FINAL ?= $(ECO1_RESULTS)/6_final
ECO1_DESIGN ?= $(ECO1)/mtc_top-eco1.json
ECO1_IDCODE ?= 0x24d54001
ECO1_SIGNOFF ?= $(SIGNOFF_OUT)/mtc_top-eco1
ECO1_CHECKS ?= $(ECO1)/checks

# Latency bench of the patched copy, or the frozen one when there is no copy
# The choice is made when the recipe runs, after the copy has been written.
ECO1_LATENCY_BENCH = $(if $(wildcard $(ECO1_SRC)/tests/latency/mtc_latency_tb.sv),$(ECO1_SRC)/tests/latency,tests/latency)

# Checks of the patched top with release 1.1's partition
# The partition's own checks (floorplan, utilization, its scan segments) are
# release 1.1's, because the ECO does not touch the partition. Each check
# writes its scratch files under build/eco1/checks, so that it can run beside
# the same check of the release.
ECO1_FLAT_CHECKS ?= \
  "env OUT=$(ECO1_CHECKS)/flat_timing scripts/flat_timing --top $(ECO1_SIGNOFF) --partition $(SIGNOFF_OUT)/mtc_partition" \
  "env OUT=$(ECO1_CHECKS)/clock_tree scripts/clock_tree --top $(ECO1_SIGNOFF) --partition $(SIGNOFF_OUT)/mtc_partition" \
  "env OUT=$(ECO1_CHECKS)/scan_enable_timing scripts/scan_enable_timing --top $(ECO1_SIGNOFF) --partition $(SIGNOFF_OUT)/mtc_partition" \
  "env OUT=$(ECO1_CHECKS)/ir_drop_workloads scripts/ir_drop_workloads --top $(ECO1_SIGNOFF) --partition $(SIGNOFF_OUT)/mtc_partition \
    --config signoff/mtc_top-eco1.toml --config signoff/mtc_partition.toml --design $(ECO1_DESIGN)"
ECO1_LAYOUT_CHECKS = \
  "scripts/check_scan $(ECO1_FINAL).odb --chains $(ECO1_RESULTS)/scan_chains.txt --partition-chains $(PARTITION_RESULTS)/scan_chains.txt" \
  "env OUT=$(ECO1_CHECKS)/scan_shift scripts/scan_shift --chains $(ECO1_RESULTS)/scan_chains.txt $(ECO1_FINAL).v \
    --partition-chains $(PARTITION_RESULTS)/scan_chains.txt --partition-netlist $(PARTITION_FINAL).v" \
  "env OUT=$(ECO1_CHECKS)/reset_x scripts/check_reset_x --netlist $(ECO1_FINAL).v --partition-netlist $(PARTITION_FINAL).v" \
  "env DESIGN=$(ECO1_DESIGN) BENCH=$(ECO1_LATENCY_BENCH) OUT=$(ECO1_CHECKS)/latency tests/latency/run.sh" \
  "env OUT=$(ECO1_CHECKS)/bist_gatesim scripts/bist_gatesim --netlist $(ECO1_FINAL).v --partition-netlist $(PARTITION_FINAL).v \
    --design $(ECO1_DESIGN) --idcode $(ECO1_IDCODE)" \
  "scripts/check_hold_buffers --logs $(PARTITION_LOGS) $(PARTITION_FINAL).odb --logs $(ECO1_LOGS) $(ECO1_FINAL).odb" \
  "scripts/check_scan_wire $(PARTITION_FINAL).odb $(ECO1_FINAL).odb" \
  "env OUT=$(ECO1_CHECKS)/antenna_deck scripts/antenna_deck $(ECO1_FINAL).gds --topcell mtc_top"

.PHONY: eco1-signoff-checks-layout eco1-signoff-checks-flat

# Run the checks of the patched top
# The flat checks read build/signoff/mtc_top-eco1, which the ECO's own
# sign-off run writes, so run them after it.
eco1-signoff-checks-layout: $(STAMPS)/partition-final.done $(STAMPS)/eco1-final.done
	$(call run_checks,$(ECO1_LAYOUT_CHECKS))

eco1-signoff-checks-flat: $(STAMPS)/partition-final.done $(STAMPS)/eco1-final.done
	$(call run_checks,$(ECO1_FLAT_CHECKS))
