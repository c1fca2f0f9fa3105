#!/usr/bin/env bash
# Sign-off path report on a missing placed table and on the table of another layout
set -euo pipefail

work_dir=$REPORT_DIR/tests/signoff_paths
mkdir -p "$work_dir"
failed=0

# Expect a command to fail with a given message
expect_failure() {
  local case_name=$1 message=$2 log=$work_dir/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "bad inputs: FAIL, $case_name passed"
    failed=1
  elif ! grep -q "$message" "$log"; then
    echo "bad inputs: FAIL, $case_name failed without '$message'"
    tail -3 "$log"
    failed=1
  else
    echo "bad inputs: $case_name refused: $(grep -m1 "$message" "$log")"
  fi
}

# Run the report without a placed table
echo "bad inputs: report without a placed table"
expect_failure no_table "FAIL no placed endpoint table" \
  env REPORT_MODE=func REPORT_CORNER=SS PLACED_TABLE="$work_dir/missing.tsv" $PNR_RUN scripts/report_signoff_paths.tcl

# Run the report with endpoints that the layout does not have
echo "bad inputs: report with the placed table of another layout"
if [ ! -f "$PLACED_TABLE" ]; then
  echo "bad inputs: FAIL, no placed table $PLACED_TABLE (run make endpoint-slack first)"
  exit 1
fi
awk -F'\t' 'NR == 1 {print; next} {sub(/^u_/, "u_other_", $1); print $1 "\t" $2}' "$PLACED_TABLE" > "$work_dir/other.tsv"
expect_failure other_layout "FAIL fewer than 95% of the placed endpoints were found" \
  env REPORT_MODE=func REPORT_CORNER=SS PLACED_TABLE="$work_dir/other.tsv" $PNR_RUN scripts/report_signoff_paths.tcl

if [ "$failed" -ne 0 ]; then
  echo "bad inputs: FAIL"
  exit 1
fi
echo "bad inputs: PASS, every bad input was refused"
