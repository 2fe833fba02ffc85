#!/bin/bash
# make manifest-bad: each manifest check on a bad input, in copies under WORK. SOURCE is a build folder
# that matches MANIFEST (it is only read); every case states what the check must say, and the script
# fails when one does not.
#   run.sh SOURCE MANIFEST WORK
set -uo pipefail
source_dir=$1 manifest=$2 work=$3
here=$(dirname "$0")
tool="${PYTHON_EXE:-python3} scripts/manifest.py"
edit="${PYTHON_EXE:-python3} $here/edit.py"
failed=0

# expect STATUS PATTERN NAME COMMAND...: COMMAND must exit with STATUS and print a line matching PATTERN
expect() {
  local status=$1 pattern=$2 name=$3
  shift 3
  echo "== $name"
  "$@" > "$work/out.txt" 2>&1
  local got=$?
  sed 's/^/   /' "$work/out.txt"
  if [ "$got" -eq "$status" ] && grep -q -E -- "$pattern" "$work/out.txt"; then
    echo "   ok: exit $got as expected, and /$pattern/ found"
  else
    echo "   WRONG: exit $got (expected $status), /$pattern/ $(grep -q -E -- "$pattern" "$work/out.txt" && echo found || echo 'not found')"
    failed=$((failed + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work/date" "$work/data" "$work/flip" "$work/prefix" "$work/gap"

# The untouched files match, or the cases below would prove nothing.
expect 0 ': yes \(3 of 3' "baseline: the source folder's GDS, SPEF and SDC match the manifest" \
  $tool compare "$source_dir" "$manifest" --only final.gds,final.spef,final.sdc --strict

# Dates only: the bytes differ, the manifest hash must not.
$edit gds-date "$source_dir/final.gds" "$work/date/final.gds"
$edit spef-date "$source_dir/final.spef" "$work/date/final.spef"
for file in final.gds final.spef; do
  cmp -s "$source_dir/$file" "$work/date/$file" && { echo "WRONG: the re-dated $file is byte-equal"; failed=$((failed + 1)); }
done
expect 0 '^match    final.gds' "GDS copy with only its dates changed must match (--strict)" \
  $tool compare "$work/date" "$manifest" --only final.gds --strict
expect 0 '^match    final.spef' "SPEF copy with only its *DATE changed must match (--strict)" \
  $tool compare "$work/date" "$manifest" --only final.spef --strict

# One data byte of the GDS: differs, exit 0 by default and 1 with --strict.
$edit gds-data "$source_dir/final.gds" "$work/data/final.gds"
expect 0 '^start matches .* manifest: no' "GDS copy with one coordinate byte changed must differ (default: exit 0)" \
  $tool compare "$work/data" "$manifest" --only final.gds --subject start
grep -q '^differs  final.gds' "$work/out.txt" || { echo "WRONG: no differs line"; failed=$((failed + 1)); }
expect 1 '^differs  final.gds' "the same with --strict must exit 1" \
  $tool compare "$work/data" "$manifest" --only final.gds --strict

# One byte flipped in a small copied file
$edit flip "$source_dir/final.sdc" "$work/flip/final.sdc"
expect 1 '^differs  final.sdc' "final.sdc with one byte flipped must differ (--strict)" \
  $tool compare "$work/flip" "$manifest" --only final.sdc --strict

$edit flip "$source_dir/final.spef" "$work/flip/final.spef"
expect 1 '^differs  final.spef' "final.spef with one byte flipped past its header must differ (--strict)" \
  $tool compare "$work/flip" "$manifest" --only final.spef --strict

# As the ECO will ask: its start database and the re-dated GDS copy, each at a path of its own
expect 0 '^start matches .* manifest: yes \(2 of 2' "ECO-style check of a start database and a GDS elsewhere" \
  $tool compare "$work" "$manifest" --only final.odb="$source_dir/final.odb",final.gds="$work/date/final.gds" \
  --subject start --strict

# Errors in both modes: a missing file, a missing manifest, a GDS cut inside a record
expect 2 'missing file\(s\): final.odb' "missing final.odb is an error" \
  $tool compare "$work/flip" "$manifest" --only final.odb,final.sdc
expect 2 'missing file\(s\): final.odb' "missing final.odb is an error with --strict too" \
  $tool compare "$work/flip" "$manifest" --only final.odb,final.sdc --strict
expect 2 'no manifest' "a missing manifest is an error" \
  $tool compare "$source_dir" "$work/no_such_manifest.txt" --only final.sdc
$edit head "$source_dir/final.gds" "$work/data/cut.gds" 1001
expect 2 'ends inside a record' "a GDS cut inside a record is an error, not a difference" \
  $tool compare "$work/data" "$manifest" --only final.gds="$work/data/cut.gds"

# Writing: a folder missing its later stages fails unless --partial, which lists them; a folder missing an
# earlier stage than one it holds fails even with --partial.
cp "$source_dir/1_synth.v" "$source_dir/2_floorplan.odb" "$work/prefix/"
expect 2 'expected file\(s\) missing: 2_scan.odb' "write on a folder that holds only the first two stages fails" \
  $tool write "$work/prefix" --output "$work/prefix.txt"
[ -e "$work/prefix.txt" ] && { echo "WRONG: a manifest was left behind"; failed=$((failed + 1)); }
expect 0 '2 entries .* missing \(partial\)' "the same with --partial writes a partial manifest" \
  $tool write "$work/prefix" --output "$work/prefix.txt" --partial
grep '^# partial' "$work/prefix.txt"
expect 0 ': yes \(2 of 2' "the partial manifest's two entries compare with the source folder" \
  $tool compare "$source_dir" "$work/prefix.txt" --strict
cp "$source_dir/final.sdc" "$work/gap/"
expect 2 'missing before later files that are present: 1_synth.v' "a folder with final.sdc but no earlier stage fails even with --partial" \
  $tool write "$work/gap" --output "$work/gap.txt" --partial

echo "manifest-bad: $failed case(s) wrong"
[ "$failed" -eq 0 ]
