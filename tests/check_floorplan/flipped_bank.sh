#!/usr/bin/env bash
# Floorplan check on a flipped bank
set -euo pipefail

placed_def=$1
shift
work_dir=$(dirname "$placed_def")/check_floorplan_test
mkdir -p "$work_dir"

# Turn the first bank from R180 to R0, so that its pins face away from its channel
echo "flipped bank: writing $work_dir/flipped.def"
sed '0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) S /s//\1 N /' "$placed_def" > "$work_dir/flipped.def"
if cmp -s "$placed_def" "$work_dir/flipped.def"; then
  echo "flipped bank: FAIL, no bank found to flip"
  exit 1
fi

# Expect the check to miss on the macros and on nothing else
echo "flipped bank: running the check"
if python3 scripts/check_floorplan.py --def "$work_dir/flipped.def" "$@" > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "flipped bank: FAIL, the check passed a flipped bank"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "FAIL macros: bank 0 is N, not S" "$work_dir/check.log" || [ "$(grep -c 'check floorplan: FAIL [a-z]' "$work_dir/check.log")" -ne 1 ]; then
  echo "flipped bank: FAIL, the check missed for another reason"
  exit 1
fi
echo "flipped bank: PASS, the check refused the flipped bank"
