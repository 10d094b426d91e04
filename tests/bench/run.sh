#!/bin/sh
# Top-level bench on mutated copies of the RTL: each copy must fail its bench test with its message
# Usage: tests/bench/run.sh
# Each line of tests/bench/mutants.txt names a patch, the bench test that must catch it and a
# fixed string that one ERROR line of that test must hold, so that the copy fails for the
# reason that the test was written for and not for another.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/bench_mutants}
JOBS=${JOBS:-4}
start=$(date +%s)

fail() {
  echo "bench mutants: FAIL: $1"
  exit 1
}

cd "$ROOT" || fail "no project root"
command -v verilator > /dev/null || fail "verilator not found"
command -v patch > /dev/null || fail "patch not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -f tests/bench/mutants.txt ] || fail "missing tests/bench/mutants.txt"
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot create $OUT"

# The bench's files and the RTL come from the design description, the memories from the bench's
# own models (the [[macro]] models of signoff/mtc_top.common.toml), as the bench takes them in
# sign-off, and the clock gate cell from the behavioural stand-in of the latency simulation
LISTS=$(python3 - <<'PYTHON'
import json
design = json.load(open("designs/mtc_top.json"))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
PYTHON
) || fail "cannot read designs/mtc_top.json"
RTL=$(echo "$LISTS" | sed -n 1p)
BENCH=$(echo "$LISTS" | sed -n 2p)
MODELS="tb/mtc_tb_memory_fault_pkg.sv tb/mtc_tb_sram_sp.sv tb/mtc_tb_sram_tp.sv tests/latency/sg13g2_slgcp_1.v"
[ -n "$RTL" ] && [ -n "$BENCH" ] || fail "designs/mtc_top.json lists no RTL or no bench"
for file in $RTL $BENCH $MODELS; do
  [ -f "$file" ] || fail "missing $file"
done

mutants=0
while read -r patch_file test message; do
  case "$patch_file" in
    ""|"#"*) continue ;;
  esac
  [ -n "$message" ] || fail "tests/bench/mutants.txt: '$patch_file' names no test or no message"
  [ -f "$patch_file" ] || fail "missing $patch_file"
  name=$(basename "$patch_file" .patch)
  copy=$OUT/$name
  mkdir -p "$copy/rtl"

  # Copy the RTL, apply the patch, and see that it changed exactly one file
  for file in $RTL; do
    cp "$file" "$copy/$file" || fail "cannot copy $file"
  done
  patch -p1 -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 || fail "$patch_file does not apply, see $copy/patch.log"
  changed=0
  for file in $RTL; do
    cmp -s "$file" "$copy/$file" || changed=$((changed + 1))
  done
  [ $changed -eq 1 ] || fail "$patch_file changed $changed files of the RTL, not one"

  # Build the bench on the copy, with the package files first
  files=""
  for file in $RTL; do
    files="$files $copy/$file"
  done
  echo "bench mutants: building the bench on the copy from $patch_file"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j "$JOBS" \
    --top-module mtc_tb -I"$ROOT/tb" --Mdir "$copy/obj" -o bench \
    "$copy/rtl/mtc_pkg.sv" tb/mtc_tb_pkg.sv $MODELS $files $BENCH > "$copy/build.log" 2>&1 \
    || fail "build failed, see $copy/build.log"
  [ -x "$copy/obj/bench" ] || fail "no simulator in $copy/obj"

  # Run the test: it must end in BENCH FAIL with the message, and a run without a verdict fails
  log=$copy/test=$test.log
  timeout 1800 "$copy/obj/bench" +verilator+seed+1 +test="$test" > "$log" 2>&1
  status=$?
  if grep -q '^BENCH PASS$' "$log"; then
    fail "the copy from $patch_file passes +test=$test, so the bench misses the mutation"
  elif ! grep -q '^BENCH FAIL' "$log"; then
    fail "+test=$test on the copy from $patch_file ended without a verdict (exit $status), see $log"
  elif ! grep '^ERROR' "$log" | grep -q -F "$message"; then
    fail "+test=$test fails on the copy from $patch_file, but no ERROR line holds '$message', see $log"
  fi
  echo "bench mutants: the copy from $patch_file fails +test=$test: $(grep '^ERROR' "$log" | grep -F "$message" | head -1)"
  echo "bench mutants: $(grep -c '^ERROR' "$log") ERROR lines, $(grep '^BENCH FAIL' "$log")"
  mutants=$((mutants + 1))
done < tests/bench/mutants.txt

[ $mutants -gt 0 ] || fail "tests/bench/mutants.txt names no mutant"
echo "bench mutants: PASS, all $mutants mutated copies fail ($(( $(date +%s) - start )) s)"
