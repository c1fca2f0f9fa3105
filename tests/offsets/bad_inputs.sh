#!/usr/bin/env bash
# Offset report and table on missing parasitics, a missing section and a foreign sign-off run
set -euo pipefail

work_dir=$REPORT_DIR/tests/offsets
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

# Run the report against a sign-off run without parasitics
echo "bad inputs: report without parasitics"
mkdir -p "$work_dir/empty_run"
expect_failure no_parasitics "FAIL no parasitics" \
  env REPORT_MODE=func REPORT_CORNER=SS SIGNOFF_RUN="$work_dir/empty_run" $PNR_RUN scripts/report_offsets.tcl

# Run the table on the reports with one class line taken out
for corner in SS FF; do
  if [ ! -f "$REPORT_DIR/offsets_$corner.log" ]; then
    echo "bad inputs: FAIL, no report $REPORT_DIR/offsets_$corner.log (run make offsets first)"
    exit 1
  fi
done
echo "bad inputs: table without the bank_read class"
grep -v "class b bank_read" "$REPORT_DIR/offsets_SS.log" > "$work_dir/offsets_SS.log"
expect_failure missing_class "FAIL .* has no line for the classes bank_read" \
  python3 scripts/offset_table.py --slow "$work_dir/offsets_SS.log" --fast "$REPORT_DIR/offsets_FF.log" \
    --build "$BUILD_DIR" --signoff-run "$SIGNOFF_RUN" --out "$work_dir/clock_offsets.rst"

# Run the table against a sign-off run that read another DEF
echo "bad inputs: table against a sign-off run of another layout"
mkdir -p "$work_dir/foreign_run"
python3 - "$SIGNOFF_RUN/report.json" "$work_dir/foreign_run/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
report["inputs"] = {name: "0" * 64 for name in report["inputs"]}
json.dump(report, open(sys.argv[2], "w"))
PYTHON
expect_failure foreign_run "FAIL the sign-off run .* read another layout" \
  python3 scripts/offset_table.py --slow "$REPORT_DIR/offsets_SS.log" --fast "$REPORT_DIR/offsets_FF.log" \
    --build "$BUILD_DIR" --signoff-run "$work_dir/foreign_run" --out "$work_dir/clock_offsets.rst"

if [ "$failed" -ne 0 ]; then
  echo "bad inputs: FAIL"
  exit 1
fi
echo "bad inputs: PASS, every bad input was refused"
