#!/usr/bin/env bash
# SLVT check on a layout moved to SLVT
set -euo pipefail

good_def=$1
shift
work_dir=$(dirname "$good_def")/check_slvt_test
mkdir -p "$work_dir"

# Move every RVT cell to its SLVT twin
echo "all slvt: writing $work_dir/slvt.def"
sed '/^COMPONENTS /,/^END COMPONENTS/s/\(_ASAP7_75t\)_R /\1_SL /' "$good_def" > "$work_dir/slvt.def"

# Expect the check to refuse the share
echo "all slvt: running the check"
if python3 scripts/check_slvt.py --def "$work_dir/slvt.def" "$@" > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "all slvt: FAIL, the check passed a layout of SLVT cells"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "^check slvt: FAIL$" "$work_dir/check.log"; then
  echo "all slvt: FAIL, the check missed for another reason"
  exit 1
fi
echo "all slvt: PASS, the check refused the SLVT layout"
