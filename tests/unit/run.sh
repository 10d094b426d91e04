#!/bin/sh
# Unit testbench of the history loop, the scatter-add or the collector
# Usage: tests/unit/run.sh history|scatter_add|collector [--mutant]

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NAME=${1:-}
MODE=${2:-}
OUT=${OUT:-$ROOT/build/unit}
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-4}
start=$(date +%s)

fail() {
  echo "unit $NAME: FAIL: $1"
  exit 1
}

# Pick the testbench, its files, its seeds and the mutation that it must catch
case "$NAME" in
  history)
    TOP=mtc_history_tb
    MODELS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    RTL="rtl/mtc_pkg.sv rtl/mtc_sram_sp256x64.sv rtl/mtc_history.sv"
    PATCHES="tests/unit/history_without_loads_last.patch tests/unit/history_frame_end_lost.patch tests/unit/history_idle_reads.patch"
    MUTATED=rtl/mtc_history.sv
    SEEDS="1 2 3 4 5 6 7 8"
    ;;
  scatter_add)
    TOP=mtc_scatter_add_tb
    MODELS="$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    RTL="rtl/mtc_pkg.sv rtl/mtc_sram_tp256x32.sv rtl/mtc_lag_lane.sv rtl/mtc_accum_bank.sv rtl/mtc_scatter_add.sv"
    PATCHES=tests/unit/scatter_add_without_older_forward.patch
    MUTATED=rtl/mtc_accum_bank.sv
    SEEDS="1 2 3 4 5 6"
    ;;
  collector)
    TOP=mtc_collector_tb
    MODELS="$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v tests/latency/sg13g2_slgcp_1.v"
    RTL="rtl/mtc_pkg.sv rtl/mtc_sram_tp256x32.sv rtl/mtc_clock_gate.sv rtl/mtc_bist_compare.sv rtl/mtc_result_queue.sv rtl/mtc_collector.sv"
    PATCHES="tests/unit/collector_period_saturates.patch tests/unit/collector_set_kept_by_flush.patch tests/unit/collector_advance_late.patch"
    MUTATED=rtl/mtc_collector.sv
    SEEDS="1 2"
    ;;
  *)
    NAME=unknown
    fail "give history, scatter_add or collector"
    ;;
esac
case "$MODE" in
  "") RUN=$OUT/$NAME ;;
  --mutant) RUN=$OUT/$NAME-mutant ;;
  *) fail "unknown option $MODE" ;;
esac

# Check the tools and the kit's memory models
cd "$ROOT" || fail "no project root"
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for model in $MODELS; do
  [ -f "$model" ] || fail "missing $model"
done
rm -rf "$RUN"
mkdir -p "$RUN" || fail "cannot create $RUN"

# Build one simulator in $1 from the RTL list $2, and run every seed; a run counts only when it reaches its verdict
simulate() {
  dir=$1
  echo "unit $NAME: building in $dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" --top-module "$TOP" --timescale 1ns/1ps \
    +define+FUNCTIONAL --Mdir "$dir/obj" -o "$TOP" $MODELS $2 "tests/unit/$TOP.sv" \
    > "$dir/build.log" 2>&1 || fail "build failed, see $dir/build.log"
  [ -x "$dir/obj/$TOP" ] || fail "no simulator in $dir/obj"
  passed=0
  failed=0
  for seed in $SEEDS; do
    log=$dir/seed$seed.log
    "$dir/obj/$TOP" +seed="$seed" > "$log" 2>&1
    status=$?
    if grep -q '^UNIT PASS$' "$log" && [ $status -eq 0 ]; then
      passed=$((passed + 1))
      echo "unit $NAME: seed $seed passes"
    elif grep -q '^UNIT FAIL' "$log"; then
      failed=$((failed + 1))
      echo "unit $NAME: seed $seed fails: $(grep '^UNIT FAIL' "$log")"
      grep '^ERROR' "$log" | head -2
    else
      fail "seed $seed ended without a verdict (exit $status), see $log"
    fi
  done
  grep -h "^$(echo "$NAME" | tr _ -): [0-9]" "$dir/seed1.log"
}

# Judge: the RTL passes every seed
if [ "$MODE" != --mutant ]; then
  simulate "$RUN" "$RTL"
  [ $failed -eq 0 ] || fail "$failed seeds failed"
  echo "unit $NAME: PASS, $passed seeds ($(( $(date +%s) - start )) s)"
  exit 0
fi

# Judge: each mutated copy fails every seed, and must differ from the RTL
command -v patch > /dev/null || fail "patch not found"
for patch_file in $PATCHES; do
  copy=$RUN/$(basename "$patch_file" .patch)
  mkdir -p "$copy/rtl"
  cp "$MUTATED" "$copy/$MUTATED" || fail "cannot copy $MUTATED"
  patch -p1 -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 || fail "$patch_file does not apply, see $copy/patch.log"
  cmp -s "$MUTATED" "$copy/$MUTATED" && fail "$patch_file changed nothing"
  echo "unit $NAME: mutated copy of $MUTATED from $patch_file"
  simulate "$copy" "$(echo "$RTL" | sed "s|$MUTATED|$copy/$MUTATED|")"
  [ $passed -eq 0 ] || fail "the copy from $patch_file passed $passed seeds, so the testbench misses the mutation"
  echo "unit $NAME: the copy from $patch_file fails all $failed seeds"
done
echo "unit $NAME: PASS, every mutated copy fails ($(( $(date +%s) - start )) s)"
