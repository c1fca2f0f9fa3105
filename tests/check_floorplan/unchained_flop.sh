#!/usr/bin/env bash
# Floorplan check on a layout with one scan flop outside every chain
set -euo pipefail

placed_def=$1
shift
work_dir=$(dirname "$placed_def")/check_floorplan_test
mkdir -p "$work_dir"

# Take the spare prefix off one unused spare flop, so that it counts as a scan flop that no chain reaches
echo "unchained flop: writing $work_dir/unchained_flop.def"
sed 's/\bspare_0_flop_clk_core_0\b/extra_0_flop_clk_core_0/g' "$placed_def" > "$work_dir/unchained_flop.def"
if cmp -s "$placed_def" "$work_dir/unchained_flop.def"; then
  echo "unchained flop: FAIL, no spare flop found to rename"
  exit 1
fi

# Expect the check to miss on the chains and on nothing else
echo "unchained flop: running the check"
if python3 scripts/check_floorplan.py --def "$work_dir/unchained_flop.def" "$@" > "$work_dir/unchained_flop.log" 2>&1; then
  cat "$work_dir/unchained_flop.log"
  echo "unchained flop: FAIL, the check passed a layout with a flop outside the chains"
  exit 1
fi
cat "$work_dir/unchained_flop.log"
if ! grep -q "FAIL scan chains: .* \([0-9]*\) of \([0-9]*\) scan flops chained" "$work_dir/unchained_flop.log" \
    || [ "$(grep -c 'check floorplan: FAIL [a-z]' "$work_dir/unchained_flop.log")" -ne 1 ]; then
  echo "unchained flop: FAIL, the check missed for another reason"
  exit 1
fi
echo "unchained flop: PASS, the check refused the layout with a flop outside the chains"
