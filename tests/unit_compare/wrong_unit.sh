#!/usr/bin/env bash
# Unit comparison of a wrong and of a delayed retirement
set -euo pipefail

work=$1
shift
reference=build/rev1.1/src
simulators=${1:-fourstate}
rm -rf "$work"
mkdir -p "$work"

# Copy the 1.1 RTL and edit exactly one place of the copy's retirement
edited_copy() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  cp "$reference"/rtl/*.sv "$work/$name/"
  python3 - "$work/$name/trg_retire.sv" "$@" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
for old, new in zip(sys.argv[2::2], sys.argv[3::2]):
    if text.count(old) != 1:
        sys.exit("wrong unit: %r is not found exactly once in %s" % (old, path))
    text = text.replace(old, new)
open(path, "w").write(text)
PY
}

compare() {
  local name=$1
  shift
  python3 -u scripts/unit_compare.py --candidate "$work/$name" --instance u_retire --simulators "$simulators" \
    --run "+test=holdoff" --run "+test=workload" --work "$work/$name.compare" "$@" > "$work/$name.log" 2>&1
}

status=0

# Subtract the holdoff rest from the sample threshold instead of adding it
echo "test unit compare: retirement with a wrong holdoff threshold"
edited_copy wrong "hold_threshold = hold_index + holdoff_rest;" "hold_threshold = hold_index - holdoff_rest;"
if compare wrong; then
  tail -8 "$work/wrong.log"
  echo "test unit compare: FAIL, the wrong holdoff threshold passed"
  status=1
elif ! grep -q "outputs differ" "$work/wrong.log"; then
  tail -8 "$work/wrong.log"
  echo "test unit compare: FAIL, the harness failed without reporting a mismatch"
  status=1
else
  grep "^  " "$work/wrong.log" | head -8
  echo "test unit compare: wrong holdoff threshold found"
fi

# Add one register stage to ts_origin
echo "test unit compare: retirement with ts_origin one cycle late"
edited_copy delayed "logic [1:0] origin_delay;" "logic [2:0] origin_delay;" \
  "origin_delay <= {origin_delay[0], origin};" "origin_delay <= {origin_delay[1:0], origin};" \
  "ts_origin <= origin_delay[1];" "ts_origin <= origin_delay[2];"
if compare delayed; then
  tail -8 "$work/delayed.log"
  echo "test unit compare: FAIL, the late ts_origin passed without --delay"
  status=1
elif ! grep -q "^  unit compare: port ts_origin mismatches" "$work/delayed.log"; then
  tail -8 "$work/delayed.log"
  echo "test unit compare: FAIL, the late ts_origin failed without a ts_origin mismatch"
  status=1
else
  grep "^  unit compare: port " "$work/delayed.log"
  echo "test unit compare: late ts_origin found"
fi

# Expect the declared delay to pass
echo "test unit compare: retirement with ts_origin one cycle late, compared with --delay ts_origin=1"
if compare delayed --delay ts_origin=1; then
  grep "^\(fourstate\|verilator\) " "$work/delayed.log"
  echo "test unit compare: late ts_origin passes with its delay"
else
  tail -8 "$work/delayed.log"
  echo "test unit compare: FAIL, the late ts_origin failed with --delay ts_origin=1"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "test unit compare: PASS"
else
  echo "test unit compare: FAIL"
fi
exit $status
