#!/usr/bin/env bash
# Release comparison on a timing model that lost one arc
set -euo pipefail

views_dir=$1
top=$2
work_dir=$3/dropped_arc
rm -rf "$work_dir"
mkdir -p "$work_dir"

# Copy the functional model at SS without the hold arc of smp_valid
model=$work_dir/${top}_func_SS.lib
echo "dropped arc: writing $model"
awk '
  /^    pin\("/ { in_pin = ($0 ~ /pin\("smp_valid"\)/) }
  in_pin && !dropped && /^      timing\(\) \{/ { held = $0 "\n"; holding = 1; next }
  holding {
    held = held $0 "\n"
    if ($0 ~ /^      \}/) {
      holding = 0
      if (held ~ /timing_type : hold_rising;/) { dropped = 1; next }
      printf "%s", held
    }
    next
  }
  { print }' "$views_dir/${top}_func_SS.lib" > "$model"
if cmp -s "$model" "$views_dir/${top}_func_SS.lib"; then
  echo "dropped arc: FAIL, no hold arc of smp_valid was found to drop"
  exit 1
fi

# Check that the model passes against itself
echo "dropped arc: comparing the model with itself"
if ! python3 -u scripts/compare_releases.py models --names original copy --a "$views_dir" --b "$views_dir" \
    --top "$top" --modes func --corners SS > "$work_dir/same.log" 2>&1; then
  tail -5 "$work_dir/same.log"
  echo "dropped arc: FAIL, the comparison refused two equal models"
  exit 1
fi

# Expect the comparison to refuse the model without the arc
echo "dropped arc: comparing with the model without the arc"
if python3 -u scripts/compare_releases.py models --names original dropped --a "$views_dir" --b "$work_dir" \
    --top "$top" --modes func --corners SS > "$work_dir/check.log" 2>&1; then
  tail -5 "$work_dir/check.log"
  echo "dropped arc: FAIL, the comparison passed a model without an arc"
  exit 1
fi
grep "^compare releases: .*FAIL\|arc only in" "$work_dir/check.log"
if ! grep -q "arc only in original: pin smp_valid, related pin clk_core, hold_rising" "$work_dir/check.log"; then
  echo "dropped arc: FAIL, the comparison failed for another reason"
  exit 1
fi
echo "dropped arc: PASS, the comparison refused the model without the arc"
