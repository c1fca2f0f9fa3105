#!/usr/bin/env bash
# ECO timing comparison with a new endpoint on a cell that the ECO did not wire
set -euo pipefail

tables=$1
work_dir=$(mktemp -d)
trap 'rm -rf "$work_dir"' EXIT

# Copy the before tables as the after tables
for table in "$tables"/before_*.tsv; do
  name=$(basename "$table")
  cp "$table" "$work_dir/$name"
  cp "$table" "$work_dir/${name/before_/after_}"
  cp "$table.touched" "$work_dir/$name.touched"
  cp "$table.touched" "$work_dir/${name/before_/after_}.touched"
done

# Add one endpoint after the ECO, which must pass only while its cell is listed as wired
printf 'spare_99_flop_clk_core_0/D\t42.00\tu_regs.shadow[0]$_SDFFE_PP0P_/QN\n' >> "$work_dir/after_func_FF.tsv"
echo "eco timing test: new endpoint on a listed spare"
python3 scripts/compare_eco_timing.py --tables "$work_dir" --wired spare_99_flop_clk_core_0 > "$work_dir/listed.log" \
  || { cat "$work_dir/listed.log"; echo "eco timing test: FAIL a new endpoint of a wired spare failed"; exit 1; }
echo "eco timing test: new endpoint on a spare that is not listed"
if python3 scripts/compare_eco_timing.py --tables "$work_dir" --wired spare_99_flop_hclk_0 > "$work_dir/unlisted.log"; then
  cat "$work_dir/unlisted.log"
  echo "eco timing test: FAIL a new endpoint on an unlisted cell passed"
  exit 1
fi
grep "FAIL 1 endpoints are in one table only, first spare_99_flop_clk_core_0/D" "$work_dir/unlisted.log" > /dev/null \
  || { cat "$work_dir/unlisted.log"; echo "eco timing test: FAIL the new endpoint was not named"; exit 1; }
echo "eco timing test: PASS"
