#!/usr/bin/env bash
# ECO edit of a spare flop that is put in no scan chain
set -euo pipefail

patch=$1
work_dir=$2
mkdir -p "$work_dir"

# Drop the scan link of the first flop
echo "unlinked flop: writing $work_dir/patch.tcl"
flop=$(awk '$1 == "eco_flop" { print $2; exit }' "$patch")
if [ -z "$flop" ]; then
  echo "unlinked flop: FAIL, $patch has no flop"
  exit 1
fi
awk -v flop="$flop" '!($1 == "eco_scan" && $2 == flop) { print }' "$patch" > "$work_dir/patch.tcl"

# Expect the edit to stop before it writes anything
echo "unlinked flop: running the edit"
if ECO_PATCH="$work_dir/patch.tcl" ECO_DIR="$work_dir" $PNR_RUN flow/eco_edit.tcl > "$work_dir/edit.log" 2>&1; then
  grep "^eco:" "$work_dir/edit.log"
  echo "unlinked flop: FAIL, the edit went through"
  exit 1
fi
grep "eco:" "$work_dir/edit.log"
if ! grep -q "eco: flop $flop has no scan link" "$work_dir/edit.log"; then
  echo "unlinked flop: FAIL, the edit stopped for another reason"
  exit 1
fi
if [ -e "$work_dir/edited.def" ]; then
  echo "unlinked flop: FAIL, the edit wrote $work_dir/edited.def"
  exit 1
fi
echo "unlinked flop: PASS, the edit refused $flop without a scan link"
