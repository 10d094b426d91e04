#!/bin/sh
# Event latency, input handshake to last accumulator write, without contention

set -u

LIMIT=14
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/latency}
DESIGN=${DESIGN:-designs/mtc_top.json}
BENCH=${BENCH:-tests/latency}
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-3}
start=$(date +%s)

fail() {
  echo "latency: FAIL: $1"
  exit 1
}

# Check the tools and the kit's memory models
cd "$ROOT" || fail "no project root"
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for model in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$SRAM/$model" ] || fail "missing $SRAM/$model"
done
for file in "$DESIGN" "$BENCH/mtc_latency_tb.sv" "$BENCH/sg13g2_slgcp_1.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the design's files from its description
RTL=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$DESIGN") \
  || fail "cannot read $DESIGN"
mkdir -p "$OUT" || fail "cannot create $OUT"

echo "latency: RTL of $DESIGN, bench from $BENCH"
echo "latency: building in $OUT"
verilator --binary --timing -Wno-fatal -j "$JOBS" --top-module mtc_latency_tb --timescale 1ns/1ps \
  +define+FUNCTIONAL --Mdir "$OUT/obj" -o mtc_latency_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$BENCH/sg13g2_slgcp_1.v" $RTL "$BENCH/mtc_latency_tb.sv" \
  > "$OUT/build.log" 2>&1 || fail "build failed, see $OUT/build.log"

# Run, and show each event's figure as it comes
echo "latency: running, limit $LIMIT cycles"
rm -f "$OUT/run.status"
{ "$OUT/obj/mtc_latency_tb" +limit=$LIMIT 2>&1; echo $? > "$OUT/run.status"; } | tee "$OUT/run.log" | grep '^latency:'
status=$(cat "$OUT/run.status" 2> /dev/null) || fail "simulation gave no exit status"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $OUT/run.log"

# Judge the figure and the verdict
figure=$(sed -n 's/^FIGURE latency_cycles \([0-9][0-9]*\)$/\1/p' "$OUT/run.log")
[ -n "$figure" ] || fail "no FIGURE latency_cycles line in $OUT/run.log"
grep '^FIGURE latency_' "$OUT/run.log"
grep -q '^LATENCY FAIL' "$OUT/run.log" && fail "$(grep '^LATENCY FAIL' "$OUT/run.log")"
grep -q '^LATENCY PASS' "$OUT/run.log" || fail "no verdict in $OUT/run.log"
[ "$figure" -le "$LIMIT" ] || fail "$figure cycles, limit $LIMIT"
echo "latency: PASS, $figure cycles, limit $LIMIT ($(( $(date +%s) - start )) s)"
