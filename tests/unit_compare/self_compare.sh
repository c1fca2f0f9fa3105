#!/usr/bin/env bash
# Unit comparison of the 1.1 units against themselves
set -uo pipefail

work=$1
simulators=${2:-fourstate,verilator}
candidate=build/rev1.1/src/rtl
mkdir -p "$work"
status=0

# Compare each unit alone, then search and extrema memory as a group
compare() {
  local name=$1
  shift
  local started=$SECONDS
  echo "test unit compare: $name"
  if python3 -u scripts/unit_compare.py --candidate "$candidate" --simulators "$simulators" \
      --work "$work/$name" "$@" > "$work/$name.log" 2>&1; then
    echo "test unit compare: $name passes in $((SECONDS - started)) s"
  else
    tail -30 "$work/$name.log"
    echo "test unit compare: FAIL, $name fails in $((SECONDS - started)) s"
    status=1
  fi
}

for unit in u_retire u_search u_ring u_ingest u_queue u_arbiter; do
  compare "$unit" --instance "$unit"
done
compare search_xmem --group tests/unit_compare/search_xmem.sv --instance search=u_search --instance xmem=u_xmem

if [ $status -eq 0 ]; then
  echo "test unit compare: PASS"
else
  echo "test unit compare: FAIL"
fi
exit $status
