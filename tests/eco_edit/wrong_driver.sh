#!/usr/bin/env bash
# ECO edit on a netlist where a tapped net has another driver
set -euo pipefail

patch=$1
work_dir=$2
mkdir -p "$work_dir"

# Name another driver for the first tapped net, as another netlist would have it
echo "wrong driver: writing $work_dir/patch.tcl"
awk '!done && $1 == "eco_tap" { $3 = "_000000_"; done = 1 } { print }' "$patch" > "$work_dir/patch.tcl"
net=$(awk '$1 == "eco_tap" { print $2; exit }' "$patch")

# Expect the edit to stop before it writes anything
echo "wrong driver: running the edit"
if ECO_PATCH="$work_dir/patch.tcl" ECO_DIR="$work_dir" $PNR_RUN flow/eco_edit.tcl > "$work_dir/edit.log" 2>&1; then
  grep "^eco:" "$work_dir/edit.log"
  echo "wrong driver: FAIL, the edit went through"
  exit 1
fi
grep "eco:" "$work_dir/edit.log"
if ! grep -q "eco: $net is driven by .*expected _000000_" "$work_dir/edit.log"; then
  echo "wrong driver: FAIL, the edit stopped for another reason"
  exit 1
fi
if [ -e "$work_dir/edited.def" ]; then
  echo "wrong driver: FAIL, the edit wrote $work_dir/edited.def"
  exit 1
fi
echo "wrong driver: PASS, the edit refused the driver of $net"
