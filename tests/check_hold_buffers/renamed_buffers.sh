#!/usr/bin/env bash
# Hold buffer check on a layout whose ECO hold buffers were renamed
set -euo pipefail

good_def=$1
shift
work_dir=$(dirname "$good_def")/check_hold_buffers_test
mkdir -p "$work_dir"

# Find the records of the routed hold repair among the arguments
eco_records=()
for argument in "$@"; do
  case $argument in
    */hold_added_eco_*.txt) eco_records+=("$argument") ;;
  esac
done
if [ ${#eco_records[@]} -eq 0 ]; then
  echo "renamed buffers: FAIL, no record of the routed hold repair among the arguments"
  exit 1
fi

# Rename every cell of those records in the components and nets
echo "renamed buffers: writing $work_dir/renamed.def"
renamed=$(python3 - "$good_def" "$work_dir/renamed.def" "${eco_records[@]}" <<'PYTHON'
import re
import sys

names = {}
for path in sys.argv[3:]:
    for line in open(path):
        words = line.split()
        if words:
            names[words[0]] = f"eco_cell_{len(names)}"
token = re.compile(r"(?<=[-(] )(\S+)(?= )")
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        target.write(token.sub(lambda match: names.get(match.group(1).replace("\\", ""), match.group(1)), line))
print(len(names))
PYTHON
)
if [ "$renamed" -eq 0 ]; then
  echo "renamed buffers: FAIL, the records list no cells to rename"
  exit 1
fi
echo "renamed buffers: $renamed cells renamed"

# Expect the check to miss the renamed cells
echo "renamed buffers: running the check"
if python3 scripts/check_hold_buffers.py --def "$work_dir/renamed.def" "$@" > "$work_dir/renamed_check.log" 2>&1; then
  cat "$work_dir/renamed_check.log"
  echo "renamed buffers: FAIL, the check passed a layout with $renamed renamed hold buffers"
  exit 1
fi
cat "$work_dir/renamed_check.log"
if ! grep -q "^check hold buffers: $renamed recorded hold cells are not in the layout" "$work_dir/renamed_check.log"; then
  echo "renamed buffers: FAIL, the check missed for another reason"
  exit 1
fi
echo "renamed buffers: PASS, the check refused the renamed buffers"
