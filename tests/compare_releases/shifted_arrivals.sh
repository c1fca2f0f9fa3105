#!/usr/bin/env bash
# Release comparison on arrivals shifted by 20 ps
set -euo pipefail

table=$1
work_dir=$2/shifted_arrivals
rm -rf "$work_dir"
mkdir -p "$work_dir"

# Shift the clk_core register arrivals and keep every other row
shifted=$work_dir/$(basename "$table")
echo "shifted arrivals: writing $shifted"
awk -F '\t' -v OFS='\t' '
  $1 == "clk_core" && $2 == "registers" { $5 = sprintf("%.3f", $5 + 20); $6 = sprintf("%.3f", $6 + 20); $7 = sprintf("%.3f", $7 + 20) }
  { print }' "$table" > "$shifted"

# Check that the table passes against itself
echo "shifted arrivals: comparing the table with itself"
if ! python3 -u scripts/compare_releases.py arrivals --names original copy --a "$table" --b "$table" \
    > "$work_dir/same.log" 2>&1; then
  cat "$work_dir/same.log"
  echo "shifted arrivals: FAIL, the comparison refused two equal tables"
  exit 1
fi

# Expect the comparison to refuse the shifted table
echo "shifted arrivals: comparing with the shifted table"
if python3 -u scripts/compare_releases.py arrivals --names original shifted --a "$table" --b "$shifted" \
    > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "shifted arrivals: FAIL, the comparison passed arrivals 20 ps apart"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "^clk_core *registers .* +20.00 .* MISS$" "$work_dir/check.log" \
    || ! grep -q "^compare releases: FAIL 1 mean arrivals differ" "$work_dir/check.log"; then
  echo "shifted arrivals: FAIL, the comparison failed for another reason"
  exit 1
fi
echo "shifted arrivals: PASS, the comparison refused the shifted arrivals"
