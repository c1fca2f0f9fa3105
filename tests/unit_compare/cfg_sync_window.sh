#!/usr/bin/env bash
# Configuration crossing window on faulty candidates
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "test cfg sync window: FAIL, give WORK SIMULATORS and the comparison options of the configuration crossing"
  exit 1
fi
work=$1
simulators=$2
shift 2
options=("$@")
reference=${REFERENCE:-build/rev2.0/src}
candidate=${CANDIDATE:-build/rev2.1/src/rtl}
run=+test=reset_core
rm -rf "$work"
mkdir -p "$work"

# Copy the candidate and edit exactly one place of its crossing
edited_copy() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  cp "$candidate"/*.sv "$work/$name/"
  python3 - "$work/$name/trg_cfg_sync.sv" "$@" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
for old, new in zip(sys.argv[2::2], sys.argv[3::2]):
    if text.count(old) != 1:
        sys.exit("cfg sync window: %r is not found exactly once in %s" % (old, path))
    text = text.replace(old, new)
open(path, "w").write(text)
PY
}

compare() {
  local name=$1
  local sources=$2
  local started=$SECONDS
  python3 -u scripts/unit_compare.py --design eco/rev2.0/design.json --reference "$reference" --candidate "$sources" \
    --simulators "$simulators" --run "$run" --work "$work/$name.compare" "${options[@]}" > "$work/$name.log" 2>&1
  local status=$?
  echo "test cfg sync window: $name comparison exits $status in $((SECONDS - started)) s"
  return $status
}

# Require a line in the log of each simulator's run
status=0
expect_line() {
  local name=$1
  local pattern=$2
  local simulator log
  for simulator in ${simulators//,/ }; do
    log="$work/$name.compare/$simulator/logs/${run#+}.log"
    if grep -q -- "$pattern" "$log" 2>/dev/null; then
      echo "test cfg sync window: $simulator $name: $(grep -m 1 -o -- "$pattern.*" "$log" | cut -c1-160)"
    else
      echo "test cfg sync window: FAIL, $simulator $name has no line matching '$pattern', see $log"
      status=1
    fi
  done
}

# The faulty candidate must fail
expect_failure() {
  local name=$1
  local sources=$2
  local pattern=$3
  echo "test cfg sync window: $name"
  if compare "$name" "$sources"; then
    tail -8 "$work/$name.log"
    echo "test cfg sync window: FAIL, the comparison passed $name"
    status=1
  fi
  expect_line "$name" "$pattern"
}

# Check the intact candidate, which must pass with a completed window
echo "test cfg sync window: intact candidate"
if ! compare intact "$candidate"; then
  tail -20 "$work/intact.log"
  echo "test cfg sync window: FAIL, the intact candidate does not pass"
  status=1
fi
expect_line intact "cfg window: summary windows [1-9][0-9]* completed [1-9]"

# Send the held request through at once, so that the core never sees it rise again
if edited_copy never_rises "request_sent <= request_next & ~core_reset_ahb;" "request_sent <= request_next;"; then
  expect_failure never_rises "$work/never_rises" "cfg window: window 1 opened at t=[0-9]* is still open"
else
  status=1
fi

# Clear the bundle in a core reset, so that the held request loads zeros
if edited_copy cleared_bundle "    if (commit) begin
      bundle <= shadow;" "    if (core_reset_ahb) begin
      bundle <= '0;
    end else if (commit) begin
      bundle <= shadow;"; then
  expect_failure cleared_bundle "$work/cleared_bundle" "unit compare: port cfg_bundle mismatches"
else
  status=1
fi

# Take the 2.0 crossing itself, which loads at the core's reset exit before CORE_READY is back
expect_failure release_2.0 "$reference/rtl" "unit compare: port cfg_load mismatches"

if [ $status -eq 0 ]; then
  echo "test cfg sync window: PASS"
else
  echo "test cfg sync window: FAIL"
fi
exit $status
