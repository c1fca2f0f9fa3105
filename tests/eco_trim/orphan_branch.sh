#!/usr/bin/env bash
# ECO trim of a branch above M3 whose pin goes to no new net
set -euo pipefail

edited_def=$1
moves=$2
nets=$3
tech_lef=$4
frozen=$5
shift 5
cell_lefs=("$@")
work_dir=$(dirname "$edited_def")/eco_trim_test
mkdir -p "$work_dir"

# Leave out where the output buffer pin of read data bit 0 goes, as if it were left unconnected
echo "orphan branch: writing $work_dir/moves.txt"
grep -v "^added .* output5248 A$" "$moves" > "$work_dir/moves.txt"

# Expect the trim to stop rather than cut the M4 wire that leads to that pin
echo "orphan branch: running the trim"
if python3 scripts/eco_trim.py --edited "$edited_def" --moves "$work_dir/moves.txt" --nets "$nets" \
    --tech-lef "$tech_lef" --lef "${cell_lefs[@]}" --frozen $frozen --out "$work_dir/trimmed.def" \
    --trimmed "$work_dir/trimmed.txt" --handed "$work_dir/handed.txt" --branches "$work_dir/branches.txt" \
    --route-nets "$work_dir/route_nets.txt" > "$work_dir/trim.log" 2>&1; then
  cat "$work_dir/trim.log"
  echo "orphan branch: FAIL, the trim went through"
  exit 1
fi
cat "$work_dir/trim.log"
if ! grep -qF "eco trim: FAIL, the branch of net5248 to output5248/A climbs onto frozen layers" "$work_dir/trim.log"; then
  echo "orphan branch: FAIL, the trim stopped for another reason"
  exit 1
fi
echo "orphan branch: PASS, the trim kept the M4 wire of net5248 and stopped"
