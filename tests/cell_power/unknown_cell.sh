#!/bin/bash
# Cell power must fail on a hold record that names a cell the power table lacks
# Usage: tests/cell_power/unknown_cell.sh POWER_TSV
set -u
power=$1
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

# Make a record with one real cell and one unknown
real=$(awk -F'\t' 'NR == 2 {print $1}' "$power")
printf '%s BUFx2_ASAP7_75t_R\nhold_unknown_0 HB1xp67_ASAP7_75t_R\n' "$real" > $work/hold_added.txt

echo "cell power test: record with an unknown cell"
if python3 scripts/report_cell_power.py --power "$power" --records $work/hold_added.txt; then
  echo "cell power test: FAIL the unknown cell was accepted"
  exit 1
fi
echo "cell power test: PASS the unknown cell was refused"
