#!/usr/bin/env bash
set -u -o pipefail

top=${1:-}
file_list=${2:-}
work=${3:-}
simulator=${UNIT_SIMULATOR:-verilator}
compile_limit=${UNIT_COMPILE_LIMIT:-600}
run_limit=${UNIT_RUN_LIMIT:-600}

fail() {
  echo "UNIT_TEST FAIL: $*"
  exit 1
}

[ -n "$top" ] && [ -n "$file_list" ] && [ -n "$work" ] || fail "usage: unit_test.sh TOP FILE_LIST WORK_DIR [PLUSARG ...]"
shift 3
start=$SECONDS

# SOURCES
# One file a line, in compile order. Blank lines and lines starting with # are skipped.
[ -s "$file_list" ] || fail "missing file list $file_list"
sources=()
while read -r file; do
  case "$file" in
    ""|"#"*) continue ;;
  esac
  [ -s "$file" ] || fail "missing source $file (listed in $file_list)"
  sources+=("$file")
done < "$file_list"
[ ${#sources[@]} -gt 0 ] || fail "$file_list lists no files"

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
command -v timeout > /dev/null || fail "timeout not found"

# COMPILE
case "$simulator" in
  verilator)
    command -v verilator > /dev/null || fail "verilator not found"
    major=$(verilator --version | sed -n -E 's/^Verilator ([0-9]+)\..*/\1/p')
    [ -n "$major" ] && [ "$major" -ge 5 ] || fail "$(command -v verilator) is not Verilator 5 or later"
    timeout "$compile_limit" verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$work/obj" -o "$top" "${sources[@]}" > "$work/compile.log" 2>&1
    status=$?
    run=("$work/obj/$top")
    ;;
  icarus)
    for tool in iverilog vvp; do
      command -v "$tool" > /dev/null || fail "$tool not found"
      major=$("$tool" -V 2>&1 | sed -n -E '1s/^Icarus Verilog .*version ([0-9]+)\..*/\1/p')
      [ -n "$major" ] && [ "$major" -ge 13 ] || fail "$(command -v "$tool") is not Icarus Verilog 13 or later"
    done
    timeout "$compile_limit" iverilog -g2012 -o "$work/$top.vvp" -s "$top" "${sources[@]}" > "$work/compile.log" 2>&1
    status=$?
    run=(vvp -n "$work/$top.vvp")
    ;;
  *)
    fail "unknown simulator $simulator (verilator or icarus)"
    ;;
esac
[ $status -eq 124 ] && fail "compile timed out after $compile_limit s (log $work/compile.log)"
if [ $status -ne 0 ]; then
  grep -m 20 -i "error" "$work/compile.log"
  fail "compile failed with status $status (log $work/compile.log)"
fi
echo "unit_test: $top compiled with $simulator in $((SECONDS - start)) s"

# RUN
run_start=$SECONDS
timeout "$run_limit" "${run[@]}" "$@" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s (log $work/run.log)"
echo "unit_test: simulated in $((SECONDS - run_start)) s"

# RESULT
# The simulators' own end-of-run lines are set aside, and the last line
# left must be the bench's pass line.
grep -v -E -e '^- ' -e '^[^ ]+:[0-9]+: \$finish called at ' "$work/run.log" > "$work/result.log"
grep -E "^$top (ERROR|NOTE) " "$work/result.log" | head -n 60
last=$(tail -n 1 "$work/result.log")
echo "$last"
[ $status -eq 0 ] || fail "simulation ended with status $status (log $work/run.log)"
[[ "$last" =~ ^$top\ PASS\  ]] || fail "the last line of $work/run.log is not the pass line of $top"
echo "UNIT_TEST PASS $top"
