#!/usr/bin/env bash
# Floorplan check against a frozen outline that the layout does not have
set -euo pipefail

placed_def=$1
shift
work_dir=$(dirname "$placed_def")/check_floorplan_test
mkdir -p "$work_dir"

# Freeze an outline one row and one site smaller than the layout's, in settings read after the others
echo "moved outline: writing $work_dir/outline.tcl"
python3 scripts/check_floorplan.py --def "$placed_def" "$@" > "$work_dir/outline_check.log" 2>&1 || true
read -r width height < <(sed -n 's/.*of a \([0-9.]*\) x \([0-9.]*\) um core.*/\1 \2/p' "$work_dir/outline_check.log" | head -1)
if [ -z "${width:-}" ]; then
  echo "moved outline: FAIL, the check did not report the core"
  exit 1
fi
python3 - "$width" "$height" > "$work_dir/outline.tcl" <<'PY'
import sys
print("set core_width %.3f" % (float(sys.argv[1]) - 0.054))
print("set core_height %.3f" % (float(sys.argv[2]) - 0.270))
PY

# Expect the check to miss on the outline and on nothing else
echo "moved outline: running the check"
if python3 scripts/check_floorplan.py --def "$placed_def" "$@" --settings "$work_dir/outline.tcl" > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "moved outline: FAIL, the check passed a core that is not the frozen one"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "FAIL outline:" "$work_dir/check.log" || [ "$(grep -c 'check floorplan: FAIL [a-z]' "$work_dir/check.log")" -ne 1 ]; then
  echo "moved outline: FAIL, the check missed for another reason"
  exit 1
fi
echo "moved outline: PASS, the check refused the moved outline"
