#!/usr/bin/env bash
# Search assertion drained_queue on a queue that reports a phantom entry
set -uo pipefail

work=$1
simulators=${2:-fourstate,verilator}
sources=build/rev2.0/src
rm -rf "$work"
mkdir -p "$work"

# Let the queue report one entry more than it holds, so that the search finds
# the queue busy with its pipeline empty and every sequence retired
cp -r "$sources" "$work/bad"
if ! python3 - "$work/bad/rtl/trg_queue.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old, new = "assign q_count = count;", "assign q_count = count + 6'd1;"
if text.count(old) != 1:
    sys.exit("drained queue: %r is not found exactly once in %s" % (old, path))
open(path, "w").write(text.replace(old, new))
PY
then
  echo "test drained queue: FAIL, the queue copy could not be edited"
  exit 1
fi

status=0
for simulator in ${simulators//,/ }; do
  echo "test drained queue: $simulator, commit run with a phantom queue entry"
  tests/mutant_cover/bench_run.sh "$work" "$work/bad" "$simulator" +test=commit
  log=$work/$simulator/run.log
  if grep -q "^sim: assertion [0-9]* drava_trg_tb\.dut\.u_search\.drained_queue$" "$log"; then
    grep -m 1 "^sim: assertion .*drained_queue" "$log"
    echo "test drained queue: $simulator fires drained_queue"
  else
    echo "test drained queue: FAIL, $simulator did not fire drained_queue, see $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "test drained queue: PASS"
else
  echo "test drained queue: FAIL"
fi
exit $status
