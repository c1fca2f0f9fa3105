#!/usr/bin/env bash
# Hold buffer check on a layout padded with hold buffers
set -euo pipefail

good_def=$1
shift
work_dir=$(dirname "$good_def")/check_hold_buffers_test
mkdir -p "$work_dir"

# Add 15,000 HB4xp67 cells (about 1,530 um2) and a record that lists them as added by hold repair
echo "added buffers: writing $work_dir/padded.def"
awk -v added=15000 -v record="$work_dir/hold_added_padding.txt" '
  /^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " $2 + added " ;"
    for (number = 0; number < added; number++) {
      print "- hold" 900000 + number " HB4xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
      print "hold" 900000 + number " HB4xp67_ASAP7_75t_R" > record
    }
    next
  }
  { print }
' "$good_def" > "$work_dir/padded.def"

# Expect the check to refuse the share
echo "added buffers: running the check"
if python3 scripts/check_hold_buffers.py --def "$work_dir/padded.def" "$@" --records "$work_dir/hold_added_padding.txt" \
  > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "added buffers: FAIL, the check passed a layout with 15,000 added hold buffers"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "^check hold buffers: hold cells take" "$work_dir/check.log" \
  || grep -q "not in the layout\|is missing" "$work_dir/check.log"; then
  echo "added buffers: FAIL, the check missed for another reason"
  exit 1
fi
echo "added buffers: PASS, the check refused the padded layout"
