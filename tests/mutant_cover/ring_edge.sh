#!/usr/bin/env bash
# Ring loss test of engine 0 with bit 7 of the block inverted at the loss edge
set -uo pipefail

work=$1
simulators=${2:-fourstate,verilator}
run=${3:-+test=random +seed=240}
sources=${4:-build/rev2.0/src}
rm -rf "$work"
mkdir -p "$work"

# Invert bit 7 of engine 0's block in the compare with the loss edge alone.
# The copy then marks a grant 896 blocks behind the write point as lost when
# the word count is odd and its bit 8 is clear. Few runs grant engine 0 at
# exactly that age and phase. Seed 240 did so once in the 2.0 bench before its
# corrections; seed 8 does in the corrected 2.1 bench.
cp -r "$sources" "$work/edge"
if ! python3 - "$work/edge/rtl/trg_ring.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "address_at_edge[e] = address_cand[e].block == lost_edge;"
new = "address_at_edge[e] = (address_cand[e].block ^ ((e == 0) ? 16'h0080 : 16'h0000)) == lost_edge;"
if text.count(old) != 1:
    sys.exit("ring edge: %r is not found exactly once in %s" % (old, path))
open(path, "w").write(text.replace(old, new))
PY
then
  echo "test ring edge: FAIL, the ring copy could not be edited"
  exit 1
fi

# Last line and assertions after the first core cycles
verdict() {
  local log=$1
  local last
  last=$(grep -v "^sim: \|^- \|^\[[0-9]*\] %Error\|^%Error\|^ERROR\|^ *Time: \|^$" "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log" \
      && ! awk '$1 == "sim:" && $2 == "assertion" && ($3 !~ /^[0-9]+$/ || $3 >= 1600) { found = 1 } END { exit !found }' "$log"; then
    echo pass
  else
    echo fail
  fi
}

status=0
for simulator in ${simulators//,/ }; do
  echo "test ring edge: $simulator, frozen ring, $run"
  if ! tests/mutant_cover/bench_run.sh "$work/frozen" "$sources" "$simulator" $run \
      || [ "$(verdict "$work/frozen/$simulator/run.log")" != pass ]; then
    echo "test ring edge: FAIL, the frozen ring does not pass $run in $simulator"
    status=1
  fi

  echo "test ring edge: $simulator, ring with the edge compare of engine 0 changed, $run"
  if ! tests/mutant_cover/bench_run.sh "$work/edge" "$work/edge" "$simulator" $run; then
    echo "test ring edge: FAIL, the changed ring did not run in $simulator"
    status=1
  elif [ "$(verdict "$work/edge/$simulator/run.log")" = pass ]; then
    echo "test ring edge: FAIL, the changed ring passes $run in $simulator"
    status=1
  else
    echo "test ring edge: $simulator catches the changed ring"
  fi
done

if [ $status -eq 0 ]; then
  echo "test ring edge: PASS"
else
  echo "test ring edge: FAIL"
fi
exit $status
