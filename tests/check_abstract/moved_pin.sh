#!/usr/bin/env bash
# Abstract check on an abstract with a moved pin and a missing obstruction
set -euo pipefail

good_lef=$1
def_file=$2
tech_lef=$3
work_dir=$(dirname "$good_lef")/check_abstract_test
mkdir -p "$work_dir"

# Move smp_valid by 1 um and drop the M7 obstruction
echo "moved pin: writing $work_dir/moved.lef"
awk '
  /^  PIN smp_valid$/ { inside = 1 }
  inside && /^ *RECT / { $3 = sprintf("%.3f", $3 + 1); $5 = sprintf("%.3f", $5 + 1); $0 = "        " $0; inside = 0 }
  /^    LAYER M7 ;$/ && obstruction { getline; next }
  /^  OBS$/ { obstruction = 1 }
  { print }' "$good_lef" > "$work_dir/moved.lef"
if cmp -s "$good_lef" "$work_dir/moved.lef"; then
  echo "moved pin: FAIL, the abstract was not changed"
  exit 1
fi

# Expect the check to refuse both faults
echo "moved pin: running the check"
if python3 scripts/check_abstract.py --lef "$work_dir/moved.lef" --def "$def_file" --tech-lef "$tech_lef" \
    --work "$work_dir" > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "moved pin: FAIL, the check passed a moved pin"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "^check abstract: FAIL pin smp_valid has shapes" "$work_dir/check.log" \
    || ! grep -q "^check abstract: FAIL layer M7 is used by the block but has no obstruction" "$work_dir/check.log"; then
  echo "moved pin: FAIL, the check missed the moved pin or the missing obstruction"
  exit 1
fi
echo "moved pin: PASS, the check refused the moved pin and the missing obstruction"
