#!/bin/bash
# Unit tests of single blocks, run with Icarus Verilog and the kit's models.
#
#   scripts/unit_feature.sh UNIT [--rtl DIR] [--out DIR] [--seed N]
#
# UNIT is one of:
#   feature   evp_feature_store with its seven slices and macros
#             (tb/evp_feature_store_tb.sv): every macro enable counted per
#             operation against the operation table of doc/plan.rst
#
# --rtl DIR takes the RTL files from DIR instead of rtl/ (a patched copy),
# --out DIR builds there instead of build/unit/UNIT. The script exits non-zero
# unless the bench's last line is its pass line: a missing simulator or model,
# a failed build, a crash, a time-out or a failing check all fail it.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
start=$SECONDS

fail() {
  echo "UNIT_TEST FAIL ${unit:-?}: $1"
  exit 1
}

# OPTIONS
unit=${1:-}
[ -n "$unit" ] || fail "no unit given (feature)"
shift
rtl_dir=rtl
out=""
seed=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder"; rtl_dir=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || fail "--seed needs a number"; seed=$2; shift 2 ;;
    *) fail "unknown option $1 (--rtl DIR, --out DIR, --seed N)" ;;
  esac
done

case "$unit" in
  feature)
    bench=tb/evp_feature_store_tb.sv
    top=evp_feature_store_tb
    tag=FEATURE_TB
    modules="evp_pkg evp_clock_gate evp_sram_1p_256x64 evp_feature_slice evp_feature_store"
    sim_seconds=${UNIT_TEST_SECONDS:-120}
    ;;
  *)
    fail "unknown unit $unit (feature)"
    ;;
esac
[ -n "$out" ] || out=build/unit/$unit

# TOOLS AND KIT
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
# Icarus 12 leaves the delayed timing-check nets of the kit models undriven.
for tool in iverilog vvp; do
  major=$("$tool" -V 2>&1 | sed -n -E '1s/^Icarus Verilog .*version ([0-9]+)\..*/\1/p')
  [ -n "$major" ] && [ "$major" -ge 13 ] || fail "$(command -v "$tool") is not Icarus Verilog 13 or later"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$stdcell/sg13g2_stdcell.v"
  "$stdcell/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done
[ -f "$bench" ] || fail "missing bench $bench"

# SOURCES
# The unit's files in the order of design.json, taken from the RTL folder.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
package=""
sources=()
for module in $modules; do
  found=""
  for file in $files; do
    [ "$(basename "$file" .sv)" = "$module" ] && found=$file
  done
  [ -n "$found" ] || fail "design.json lists no file for $module"
  path=$rtl_dir/$(basename "$found")
  [ -f "$path" ] || fail "missing $path"
  if [ "$module" = evp_pkg ]; then package=$path; else sources+=("$path"); fi
done

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
echo "unit_test: $unit from $rtl_dir in $out"

# COMPILE
# The package first, then the bench, whose timescale then holds for the RTL.
timeout 300 iverilog -g2012 -o "$out/sim.vvp" -s "$top" \
  "$package" "$bench" "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | grep -m 20 -i "error"
  fail "compile failed with status $status (see $out/compile.log)"
fi

# SIMULATE
plusargs=()
[ -n "$seed" ] && plusargs+=("+seed=$seed")
sim_start=$SECONDS
timeout "$sim_seconds" vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
sim_time=$((SECONDS - sim_start))
[ $status -ne 124 ] || fail "simulation time-out after $sim_seconds s (see $out/sim.log)"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $out/sim.log)"

# JUDGE
# Every line must be one of the bench's own forms, and the last one its pass line.
grep -m 20 -E "^$tag ERROR " "$out/sim.log"
grep -E "^$tag (OPS|SLICE|COVER) " "$out/sim.log"
unexpected=$(grep -c -v -E "^$tag (ERROR|OPS|SLICE|COVER|PASS|FAIL) " "$out/sim.log")
if [ "$unexpected" -ne 0 ]; then
  grep -m 10 -v -E "^$tag " "$out/sim.log"
  fail "$unexpected unexpected lines in $out/sim.log"
fi
last=$(tail -n 1 "$out/sim.log")
echo "$last"
echo "unit_test: simulated in $sim_time s, $((SECONDS - start)) s in all"
[[ "$last" =~ ^$tag\ PASS\  ]] || fail "the bench did not pass (last line: $last)"
echo "UNIT_TEST PASS $unit"
