#!/usr/bin/env bash
# Short reset-order grid on the 2.0 sources, which keep the overlap rule, and on 2.1
set -uo pipefail

work=$1
root=${2:-.}
rm -rf "$work"
mkdir -p "$work"

# Expect 2.0 to load a bundle that a bus reset must drop, at exactly the two hazard points
echo "test reset grid: short grid on the 2.0 sources"
python3 -u scripts/reset_grid.py --design eco/rev2.0/design.json --root "$root" --subset ci --label "2.0 sources" \
  --out "$work/2.0" > "$work/2.0.log" 2>&1
status=$?
cat "$work/2.0.log"
if [ $status -eq 0 ]; then
  echo "test reset grid: FAIL, the grid passed the 2.0 sources"
  exit 1
fi
expected="core-alone-e1.25-o6-h1690 sweep-core-first-d1.15-o6-h1690"
failing=$(sed -n 's/^reset grid: FAIL \([^ ]*\) .*must be dropped.*/\1/p' "$work/2.0.log" | sort | xargs)
others=$(grep -c "^reset grid: FAIL [^ ]* (" "$work/2.0.log")
if [ "$failing" != "$expected" ] || [ "$others" -ne 2 ]; then
  echo "test reset grid: FAIL, 2.0 should fail the load rule at $expected and nowhere else, it failed at: $failing ($others in all)"
  exit 1
fi

# Expect 2.1 to pass every point
echo "test reset grid: short grid on the 2.1 sources"
python3 -u scripts/reset_grid.py --design eco/rev2.1/design.json --root "$root" --subset ci --label "2.1 sources" \
  --out "$work/2.1" > "$work/2.1.log" 2>&1
status=$?
cat "$work/2.1.log"
if [ $status -ne 0 ] || ! grep -q "^reset grid: PASS$" "$work/2.1.log"; then
  echo "test reset grid: FAIL, the grid did not pass the 2.1 sources"
  exit 1
fi
echo "test reset grid: PASS, the grid fails 2.0 at $expected and passes 2.1"
