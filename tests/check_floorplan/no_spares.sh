#!/usr/bin/env bash
# Floorplan check on a layout that lost its spare gates
set -euo pipefail

placed_def=$1
shift
work_dir=$(dirname "$placed_def")/check_floorplan_test
mkdir -p "$work_dir"

# Rename the spare gates, ties and their nets, so that only the spare flops keep the prefix
# The flops keep it, because without it they would count as scan flops left out of the chains.
echo "no spares: writing $work_dir/no_spares.def"
sed 's/\bspare_\([0-9]*_\(inv\|nand\|nor\|ao\|buf\|tie\|low\)\)/extra_\1/g' "$placed_def" > "$work_dir/no_spares.def"
if cmp -s "$placed_def" "$work_dir/no_spares.def"; then
  echo "no spares: FAIL, no spare gate found to rename"
  exit 1
fi

# Expect the check to miss on the spares and on nothing else
echo "no spares: running the check"
if python3 scripts/check_floorplan.py --def "$work_dir/no_spares.def" "$@" > "$work_dir/no_spares.log" 2>&1; then
  cat "$work_dir/no_spares.log"
  echo "no spares: FAIL, the check passed a layout without spare gates"
  exit 1
fi
cat "$work_dir/no_spares.log"
if ! grep -q "FAIL spares: [0-9]* cells named spare_\*, 0\.[0-4][0-9]% of" "$work_dir/no_spares.log" || [ "$(grep -c 'check floorplan: FAIL [a-z]' "$work_dir/no_spares.log")" -ne 1 ]; then
  echo "no spares: FAIL, the check missed for another reason"
  exit 1
fi
echo "no spares: PASS, the check refused the layout without spare gates"
