#!/usr/bin/env bash
# ECO timing comparison against a table with one slack moved
set -euo pipefail

tables=$1
work_dir=$(mktemp -d)
trap 'rm -rf "$work_dir"' EXIT

# Compare the before tables with themselves, which must pass
for table in "$tables"/before_*.tsv; do
  name=$(basename "$table")
  cp "$table" "$work_dir/$name"
  cp "$table" "$work_dir/${name/before_/after_}"
  cp "$table.touched" "$work_dir/$name.touched"
  cp "$table.touched" "$work_dir/${name/before_/after_}.touched"
done
echo "eco timing test: tables against themselves"
python3 scripts/compare_eco_timing.py --tables "$work_dir" > "$work_dir/same.log" || { cat "$work_dir/same.log"; echo "eco timing test: FAIL equal tables did not pass"; exit 1; }

# Move the slack of one register endpoint by 8 ps, which must fail
awk -F'\t' 'BEGIN {OFS = "\t"} NR == 100 {$2 = sprintf("%.2f", $2 - 8.0)} {print}' "$tables/before_func_FF.tsv" > "$work_dir/after_func_FF.tsv"
echo "eco timing test: one hold slack 8 ps lower"
if python3 scripts/compare_eco_timing.py --tables "$work_dir" > "$work_dir/moved.log"; then
  cat "$work_dir/moved.log"
  echo "eco timing test: FAIL a moved slack passed"
  exit 1
fi
grep "largest change elsewhere -8.0 ps" "$work_dir/moved.log" > /dev/null || { cat "$work_dir/moved.log"; echo "eco timing test: FAIL the moved slack was not named"; exit 1; }
echo "eco timing test: PASS"
