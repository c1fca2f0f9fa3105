#!/usr/bin/env bash
# ECO layout check on a spare cell that has moved
set -euo pipefail

start_def=$1
eco_def=$2
nets=$3
moves=$4
trimmed=$5
handed=$6
tech_lef=$7
frozen=$8
work_dir=$(dirname "$eco_def")/check_eco_layout_test
mkdir -p "$work_dir"

# Move the first spare cell by one site
echo "moved cell: writing $work_dir/moved_cell.def"
cell=$(awk '/^COMPONENTS /{inside=1} inside && $2 ~ /^spare_/ {print $2; exit}' "$eco_def")
python3 - "$eco_def" "$cell" "$work_dir/moved_cell.def" <<'PYTHON'
import re
import sys

eco_def, cell, out_def = sys.argv[1:]
with open(eco_def) as source, open(out_def, "w") as out:
    done = False
    for line in source:
        if not done and line.split()[:2] == ["-", cell]:
            match = re.search(r"PLACED \( (\d+) ", line)
            line = line[:match.start(1)] + str(int(match.group(1)) + 54) + line[match.end(1):]
            done = True
        out.write(line)
PYTHON
echo "moved cell: moved $cell"

# Expect the check to name that cell
echo "moved cell: running the check"
if python3 scripts/check_eco_layout.py --start "$start_def" --eco "$work_dir/moved_cell.def" --nets "$nets" \
    --moves "$moves" --trimmed "$trimmed" --handed "$handed" --tech-lef "$tech_lef" --frozen $frozen > "$work_dir/moved_cell.log" 2>&1; then
  cat "$work_dir/moved_cell.log"
  echo "moved cell: FAIL, the check passed a layout with a moved cell"
  exit 1
fi
cat "$work_dir/moved_cell.log"
if ! grep -qF "check eco layout: COMPONENTS: $cell differs" "$work_dir/moved_cell.log"; then
  echo "moved cell: FAIL, the check missed $cell"
  exit 1
fi
echo "moved cell: PASS, the check refused the moved cell $cell"
