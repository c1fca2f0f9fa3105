#!/usr/bin/env bash
# Hold class report and table on a missing database, a wrong hold list and a table without buffers
set -euo pipefail

work_dir=$REPORT_DIR/tests/hold_classes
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

# Run the report on a database that does not exist
echo "bad inputs: report without a database"
expect_failure no_database "FAIL no database" \
  env REPORT_MODE=func REPORT_CORNER=FF REPORT_DB="$work_dir/missing.odb" REPORT_TABLE="$work_dir/hold_func.tsv" \
    $PNR_RUN scripts/report_hold_classes.tcl

# Take buffer names and tables from the last run
for mode in func shift; do
  if [ ! -f "$REPORT_DIR/hold_$mode.tsv" ]; then
    echo "bad inputs: FAIL, no table $REPORT_DIR/hold_$mode.tsv (run make hold-classes first)"
    exit 1
  fi
done

# Run the report with a hold list of the repair that names a missing instance
echo "bad inputs: report with a hold list that names a missing buffer"
mkdir -p "$work_dir/listed_build/cts"
listed=$(awk -F'\t' '$1 == "buffer" {print $2; exit}' "$REPORT_DIR/hold_func.tsv")
printf "%s\nhold_missing_0\n" "$listed" > "$work_dir/listed_build/cts/hold_added_repair.txt"
expect_failure missing_buffer "FAIL hold buffer hold_missing_0 of .* is not in the layout" \
  env BUILD_DIR="$work_dir/listed_build" REPORT_MODE=func REPORT_CORNER=FF REPORT_TABLE="$work_dir/hold_func.tsv" \
    $PNR_RUN scripts/report_hold_classes.tcl

# Run the table on a shift table whose buffer rows are lost
echo "bad inputs: table without the buffer rows of shift mode"
grep -v "^buffer" "$REPORT_DIR/hold_shift.tsv" > "$work_dir/hold_shift.tsv"
expect_failure no_buffers "FAIL .* has no buffer rows" \
  python3 scripts/hold_classes.py --func "$REPORT_DIR/hold_func.tsv" --shift "$work_dir/hold_shift.tsv" \
    --build "$BUILD_DIR" --signoff-run "$SIGNOFF_RUN"

if [ "$failed" -ne 0 ]; then
  echo "bad inputs: FAIL"
  exit 1
fi
echo "bad inputs: PASS, every bad input was refused"
