#!/usr/bin/env bash
# Clock tree check against offsets that the tree does not realize
set -euo pipefail

clock_db=$1
offsets=${2:-}
work_dir=$(dirname "$clock_db")/check_clock_tree_test
mkdir -p "$work_dir"

# Move every scheduled offset 50 ps later, or schedule one on the pair address registers
if [ -n "$offsets" ] && [ -f "$offsets" ]; then
  echo "shifted offsets: moving each offset of $offsets by 50 ps"
  awk '/^[[:space:]]*(#|$)/ {print; next} {$2 = $2 + 50; print}' "$offsets" > "$work_dir/offsets.txt"
else
  echo "shifted offsets: no offset table, scheduling 50 ps on the pair address registers"
  echo "u_ring.pair_addr* 50 none" > "$work_dir/offsets.txt"
fi

# Expect the check to refuse every shifted offset
echo "shifted offsets: running the check"
if CLOCK_DB=$clock_db CLOCK_OFFSETS=$work_dir/offsets.txt $PNR_RUN scripts/check_clock_tree.tcl \
    > "$work_dir/check.log" 2>&1; then
  grep "^check clock tree" "$work_dir/check.log"
  echo "shifted offsets: FAIL, the check passed offsets 50 ps off"
  exit 1
fi
grep "^check clock tree" "$work_dir/check.log"
rows=$(grep -cv '^[[:space:]]*\(#\|$\)' "$work_dir/offsets.txt")
missed=$(grep -c "^check clock tree: FAIL offset .* more than 20 ps apart" "$work_dir/check.log" || true)
if [ "$missed" -ne "$rows" ]; then
  echo "shifted offsets: FAIL, the check refused $missed of $rows shifted offsets"
  exit 1
fi
echo "shifted offsets: PASS, the check refused every shifted offset"
