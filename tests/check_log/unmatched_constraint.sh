#!/usr/bin/env bash
# Log check on a constraint that names nothing
set -euo pipefail

work_dir=$BUILD_DIR/place/check_log_test
mkdir -p "$work_dir"

# Misspell the sample bus in the functional constraints
sdc=${FUNC_SDC:-constraints/func.sdc}
echo "unmatched constraint: writing $work_dir/unmatched.sdc from $sdc"
sed 's/\[get_ports smp_\*\]/[get_ports smp_missing*]/' "$sdc" > "$work_dir/unmatched.sdc"
if cmp -s "$sdc" "$work_dir/unmatched.sdc"; then
  echo "unmatched constraint: FAIL, nothing was misspelled"
  exit 1
fi

# Time the global placement under them
echo "unmatched constraint: timing the global placement"
MODE=func MODE_SDC="$work_dir/unmatched.sdc" MODE_DB="$BUILD_DIR/place/global.odb" \
  $PNR_RUN flow/report_mode.tcl > "$work_dir/run.log" 2>&1

# Expect the log check to refuse the run and to name the misspelled pattern
if $LOG_CHECK "$work_dir/run.log" > "$work_dir/check.log"; then
  cat "$work_dir/check.log"
  echo "unmatched constraint: FAIL, the log check passed a constraint that names nothing"
  exit 1
fi
head -5 "$work_dir/check.log"
if ! grep -q "smp_missing" "$work_dir/check.log"; then
  echo "unmatched constraint: FAIL, the log check missed for another reason"
  exit 1
fi
echo "unmatched constraint: PASS, the log check refused the run"
