#!/usr/bin/env bash
# Search input checks on an ingest that breaks the block count or the block spacing
set -uo pipefail

work=$1
simulators=${2:-fourstate,verilator}
checker=tb/trg_search_inputs.sv
scope=drava_trg_tb\\.dut\\.u_search\\.u_search_inputs
rm -rf "$work"
mkdir -p "$work"

# Copy a source tree and edit exactly one place of the copy's ingest
edited_copy() {
  local name=$1
  local sources=$2
  shift 2
  mkdir -p "$work/$name"
  cp -r "$sources/rtl" "$sources/tb" "$work/$name/"
  python3 - "$work/$name/rtl/trg_ingest.sv" "$@" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
for old, new in zip(sys.argv[2::2], sys.argv[3::2]):
    if text.count(old) != 1:
        sys.exit("bad block count: %r is not found exactly once in %s" % (old, path))
    text = text.replace(old, new)
open(path, "w").write(text)
PY
}

# Pass only if the log names the assertion
status=0
expect() {
  local label=$1
  local log=$2
  local name=$3
  if grep -q "^sim: assertion [0-9]* $scope\.$name$" "$log"; then
    grep -m 1 "^sim: assertion .*\.$name$" "$log"
    echo "test search inputs: $label fires $name"
  else
    echo "test search inputs: FAIL, $label did not fire $name, see $log"
    status=1
  fi
}

# Step the block count a cycle late, from the registered block valid
late_20=("      if (blk_ending) begin
        blk_next <= blk_step;" "      if (blk_valid) begin
        blk_next <= blk_step;")
late_11=("      if (blk_ending) begin
        blk_next <= blk_next + 1'b1;" "      if (blk_valid) begin
        blk_next <= blk_next + 1'b1;")

# Keep the block valid high once a block has ended
held=("blk_valid <= blk_ending;" "blk_valid <= blk_ending | blk_valid;")

if ! edited_copy late_20 build/rev2.0/src "${late_20[@]}" || ! edited_copy held_20 build/rev2.0/src "${held[@]}" \
    || ! edited_copy late_11 build/rev1.1/src "${late_11[@]}"; then
  echo "test search inputs: FAIL, the ingest copies could not be edited"
  exit 1
fi

# Run the 2.0 testbench on each bad ingest with the checker bound in
for simulator in ${simulators//,/ }; do
  echo "test search inputs: $simulator, 2.0 latency run with the block count a cycle late"
  BENCH_CHECKERS=$checker tests/mutant_cover/bench_run.sh "$work/late_20" "$work/late_20" "$simulator" +test=latency
  expect "$simulator 2.0 bench, late block count," "$work/late_20/$simulator/run.log" block_step

  echo "test search inputs: $simulator, 2.0 latency run with a block valid that stays high"
  BENCH_CHECKERS=$checker tests/mutant_cover/bench_run.sh "$work/held_20" "$work/held_20" "$simulator" +test=latency
  expect "$simulator 2.0 bench, held block valid," "$work/held_20/$simulator/run.log" block_spacing
done

# Compare the 2.0 search with a 1.1 reference whose ingest counts late
echo "test search inputs: unit comparison of the search on a 1.1 reference with the block count a cycle late"
if python3 -u scripts/unit_compare.py --reference "$work/late_11" --candidate build/rev2.0/src --instance u_search \
    --checker "$checker" --simulators "$simulators" --run "+test=latency" --work "$work/late_11.compare" \
    > "$work/late_11.log" 2>&1; then
  tail -8 "$work/late_11.log"
  echo "test search inputs: FAIL, the unit comparison passed a late block count"
  status=1
fi
grep "^unit compare: checker \|^unit compare: FAIL\|^unit compare: PASS" "$work/late_11.log"
for simulator in ${simulators//,/ }; do
  expect "$simulator unit comparison, late block count," "$work/late_11.compare/$simulator/logs/test=latency.log" block_step
done

if [ $status -eq 0 ]; then
  echo "test search inputs: PASS"
else
  echo "test search inputs: FAIL"
fi
exit $status
