#!/usr/bin/env bash
# Chain record of an ECO whose flop feeds a cell that is in no chain
set -euo pipefail

record=$1
order=$2
edit_log=$3
work_dir=$4
mkdir -p "$work_dir"

# Point the first link at a cell that no chain holds
echo "unchained cell: writing $work_dir/edit.log"
sed '0,/^eco: link /s|whose output feeds [^ ]*/SI$|whose output feeds no_such_cell/SI|' "$edit_log" > "$work_dir/edit.log"
if ! grep -q "feeds no_such_cell/SI" "$work_dir/edit.log"; then
  echo "unchained cell: FAIL, $edit_log has no link line"
  exit 1
fi

# Expect the record to be refused
if python3 scripts/eco_chains.py --record "$record" --order "$order" --edit-log "$work_dir/edit.log" \
    --out "$work_dir/scan_chains.txt" > "$work_dir/chains.log" 2>&1; then
  cat "$work_dir/chains.log"
  echo "unchained cell: FAIL, the record was written"
  exit 1
fi
cat "$work_dir/chains.log"
if ! grep -q "no_such_cell is in no chain" "$work_dir/chains.log"; then
  echo "unchained cell: FAIL, refused for another reason"
  exit 1
fi
echo "unchained cell: PASS"
