#!/usr/bin/env bash
# Timing model comparison on a model whose output arcs are 5% slow
set -euo pipefail

views_dir=$1
top=$2
work_dir=$views_dir/check_timing_model_test
rm -rf "$work_dir"
mkdir -p "$work_dir"

# Link every view but the functional model at SS, which gets slower delay tables
echo "slow arcs: writing $work_dir/${top}_func_SS.lib"
for view in "$views_dir"/${top}*; do
  [ -f "$view" ] && ln -s "$(realpath "$view")" "$work_dir/$(basename "$view")"
done
rm "$work_dir/${top}_func_SS.lib"
awk '
  /cell_(rise|fall)\(/ { table = 1 }
  table && /values\(|^ "/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) * 1.05)
      line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
  }
  table && /\}/ { table = 0 }
  { print }' "$views_dir/${top}_func_SS.lib" > "$work_dir/${top}_func_SS.lib"

# Expect the comparison to miss on the outputs
echo "slow arcs: running the comparison at SS"
if python3 -u scripts/compare_timing_model.py --views "$work_dir" --top "$top" --corners SS \
    --work "$work_dir/compare" > "$work_dir/check.log" 2>&1; then
  grep -v "worst flat path" "$work_dir/check.log"
  echo "slow arcs: FAIL, the comparison passed a model with slow output arcs"
  exit 1
fi
grep -v "worst flat path" "$work_dir/check.log"
if ! grep -q "^ts_ outputs (func) *setup *SS .* MISS$" "$work_dir/check.log"; then
  echo "slow arcs: FAIL, the comparison failed for another reason"
  exit 1
fi
echo "slow arcs: PASS, the comparison refused the slow model"
