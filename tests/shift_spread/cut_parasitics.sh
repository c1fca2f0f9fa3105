#!/usr/bin/env bash
# Shift spread report on parasitics cut short after their name map
set -euo pipefail

work_dir=$REPORT_DIR/tests/shift_spread
mkdir -p "$work_dir/cut_run/parasitics"

# Keep the header, the name map and the first net, and drop the rest
echo "cut parasitics: writing $work_dir/cut_run/parasitics/SS.spef"
awk '/^\*D_NET/ && ++nets == 2 {exit} {print}' "$SIGNOFF_RUN/parasitics/SS.spef" > "$work_dir/cut_run/parasitics/SS.spef"

# Expect the report to refuse them
echo "cut parasitics: running the report"
if REPORT_MODE=shift REPORT_CORNER=SS SIGNOFF_RUN="$work_dir/cut_run" $PNR_RUN scripts/report_shift_spread.tcl \
    > "$work_dir/report.log" 2>&1; then
  grep "^report shift spread" "$work_dir/report.log"
  echo "cut parasitics: FAIL, the report passed without parasitics of the nets"
  exit 1
fi
grep "^report shift spread" "$work_dir/report.log"
if ! grep -q "^report shift spread: FAIL the parasitics leave drivers unannotated" "$work_dir/report.log"; then
  echo "cut parasitics: FAIL, the report failed for another reason"
  exit 1
fi
echo "cut parasitics: PASS, the report refused the parasitics"
