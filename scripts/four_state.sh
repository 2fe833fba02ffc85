#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

patch_file=""
design=design.json

fail() {
  echo "four_state: $1"
  echo "FOUR_STATE FAIL"
  exit 1
}

# OPTIONS
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      patch_file=$2
      shift 2
      ;;
    --design)
      [ $# -ge 2 ] || fail "--design needs a file"
      design=$2
      shift 2
      ;;
    *)
      fail "unknown option $1 (--patch FILE, --design FILE)"
      ;;
  esac
done

# TOOLS AND KIT
for tool in iverilog vvp timeout python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed timing-check nets of the kit models undriven,
# so the clock gate and the macros would float. Version 13 or later is needed.
for tool in iverilog vvp; do
  major=$("$tool" -V 2>&1 | sed -n -E '1s/^Icarus Verilog .*version ([0-9]+)\..*/\1/p')
  [ -n "$major" ] && [ "$major" -ge 13 ] || fail "$(command -v "$tool") is not Icarus Verilog 13 or later"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$stdcell/sg13g2_stdcell.v"
  "$stdcell/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# SOURCES
[ -f "$design" ] || fail "missing $design"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
[ -n "$rtl" ] || fail "$design lists no files"

if [ -z "$patch_file" ]; then
  work=build/four_state/run
  [ "$design" = design.json ] || work=build/four_state/$(basename "$(dirname "$design")")
  rm -rf "$work"
  mkdir -p "$work" || fail "cannot create $work"
  sources=()
  for file in $rtl; do
    sources+=("$file")
  done
else
  [ -f "$patch_file" ] || fail "missing patch $patch_file"
  work=build/four_state/$(basename "$patch_file" .patch)
  rm -rf "$work"
  mkdir -p "$work/copy" || fail "cannot create $work"
  sources=()
  for file in $rtl; do
    mkdir -p "$work/copy/$(dirname "$file")"
    cp "$file" "$work/copy/$file" || fail "cannot copy $file"
    sources+=("$work/copy/$file")
  done
  patch -p1 --batch --forward -d "$work/copy" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "patch $patch_file does not apply (see $work/patch.log)"
  echo "four_state: $patch_file applied to a copy in $work/copy"
fi

# COMPILE
# The bench comes first so that its timescale also holds for the RTL.
iverilog -g2012 -o "$work/four_state.vvp" -s evp_four_state_tb \
  tb/evp_four_state_tb.sv "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | grep -m 20 -i "error"
  fail "compile failed with status $compile_status (see $work/compile.log)"
fi

# SIMULATE
run_cycles=2000
sim_seconds=${FOUR_STATE_SECONDS:-300}
timeout "$sim_seconds" vvp -n "$work/four_state.vvp" "+run_cycles=$run_cycles" > "$work/sim.log" 2>&1
sim_status=$?
[ $sim_status -ne 124 ] || fail "simulation time-out after $sim_seconds s (see $work/sim.log)"
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status (see $work/sim.log)"

# JUDGE
# Every line of the log must be one of the bench's own forms or the
# $finish notice of vvp.
unexpected=$(grep -c -v -E \
  -e '^FOUR_STATE_TB (READ|WRITE|ERROR|UNKNOWN) cycle=[0-9]+ ' \
  -e '^FOUR_STATE_TB END cycles=[0-9]+ samples=[0-9]+ unknown=[0-9]+ errors=[0-9]+$' \
  -e '^tb/evp_four_state_tb\.sv:[0-9]+: \$finish called at [0-9]+ \(1ps\)$' \
  "$work/sim.log")
grep -E '^FOUR_STATE_TB (READ|WRITE) ' "$work/sim.log"
grep -m 20 -E '^FOUR_STATE_TB (ERROR|UNKNOWN) ' "$work/sim.log"
if [ "$unexpected" -ne 0 ]; then
  grep -m 10 -v -E -e '^FOUR_STATE_TB ' -e '\$finish called at' "$work/sim.log"
  fail "$unexpected unexpected lines in $work/sim.log"
fi

ends=$(grep -c '^FOUR_STATE_TB END ' "$work/sim.log")
[ "$ends" -eq 1 ] || fail "$ends end lines in $work/sim.log, expected 1"
summary=$(grep '^FOUR_STATE_TB END ' "$work/sim.log")
echo "$summary"
read -r cycles samples unknown errors < <(echo "$summary" \
  | sed -E 's/.*cycles=([0-9]+) samples=([0-9]+) unknown=([0-9]+) errors=([0-9]+)$/\1 \2 \3 \4/')
[ "$cycles" -eq "$run_cycles" ] || fail "the run ended after $cycles cycles, expected $run_cycles"
[ "$samples" -eq "$cycles" ] || fail "$samples samples in $cycles cycles"
[ "$unknown" -eq 0 ] || fail "$unknown unknown output samples after reset"
[ "$errors" -eq 0 ] || fail "$errors bench errors"
if grep -q -E '^FOUR_STATE_TB (ERROR|UNKNOWN) ' "$work/sim.log"; then
  fail "error lines in $work/sim.log"
fi

echo "FOUR_STATE PASS"
