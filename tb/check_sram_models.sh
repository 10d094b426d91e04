#!/bin/sh
# Memory models against the PDK's models
# Usage: tb/check_sram_models.sh [build folder] [seed]

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/tb_sram_check}
seed=${2:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Build one simulator
build() {
  name=$1
  shift
  echo "building on the $name models"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DFUNCTIONAL --top-module mtc_tb_sram_check --Mdir "$out/$name" -o check \
    "$@" "$root/tb/mtc_tb_sram_check.sv" > "$out/$name.build.log" 2>&1 \
    || { echo "FAIL: the $name build failed, see $out/$name.build.log"; exit 1; }
}

for file in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$kit/$file" ] || { echo "FAIL: $kit/$file is missing"; exit 1; }
done
build kit "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
build own "$root/tb/mtc_tb_memory_fault_pkg.sv" "$root/tb/mtc_tb_sram_sp.sv" "$root/tb/mtc_tb_sram_tp.sv"

# Run and keep the cycle lines
run() {
  name=$1
  trace=$2
  shift 2
  echo "running on the $name models $*"
  "$out/$name/check" +seed="$seed" "$@" > "$out/$trace.log" 2>&1 \
    || { echo "FAIL: the $name run failed, see $out/$trace.log"; exit 1; }
  grep -q "memory check: done" "$out/$trace.log" || { echo "FAIL: the $name run did not finish"; exit 1; }
  grep -E '^[0-9]+ ' "$out/$trace.log" > "$out/$trace.trace"
  [ -s "$out/$trace.trace" ] || { echo "FAIL: the $name run printed no cycles"; exit 1; }
}

# Same traffic on both, and once more with two stuck cells, which must show
run kit kit
run own own
run own faulty +memory_fault=u_single:17:5:1,u_dual:200:31:0

# Compare
cycles=$(wc -l < "$out/kit.trace")
if ! cmp -s "$out/kit.trace" "$out/own.trace"; then
  echo "FAIL: the models differ, first at:"
  diff "$out/kit.trace" "$out/own.trace" | head -4
  exit 1
fi
echo "equal outputs in $cycles cycles"
if cmp -s "$out/kit.trace" "$out/faulty.trace"; then
  echo "FAIL: two stuck cells left every output unchanged, so the comparison cannot fail"
  exit 1
fi
grep -q "stuck at" "$out/faulty.log" || { echo "FAIL: the faulty run reports no stuck cell"; exit 1; }
echo "the run with two stuck cells differs in $(diff "$out/kit.trace" "$out/faulty.trace" | grep -c '^<') cycles"
echo "PASS"
