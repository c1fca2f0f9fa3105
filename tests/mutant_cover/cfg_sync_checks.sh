#!/usr/bin/env bash
# Configuration crossing checks in every bench run of the 2.1 description
set -uo pipefail

work=$1
simulators=${2:-fourstate,verilator}
sources=${3:-build/rev2.1/src}
checks=tests/mutant_cover/trg_cfg_sync_checks.sv
rm -rf "$work"
mkdir -p "$work"

# List the runs of the description, with the seed of the 2.0 sign-off
mapfile -t runs < <(python3 -c '
import json
for run in json.load(open("eco/rev2.1/design.json"))["bench"]["plusargs"]:
    print(run)
print("+test=random +seed=240")')

# Take the request into the core without its synchronizer, so that the core
# captures the bundle one clk_core edge after the COMMIT changes it
cp -r "$sources" "$work/unsynchronized"
if ! python3 - "$work/unsynchronized/rtl/trg_cfg_sync.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    .async_in(request_sent),\n    .sync_out(request_core)\n  );\n"
new = "    .async_in(request_sent),\n    .sync_out()\n  );\n\n  assign request_core = request_sent;\n"
if text.count(old) != 1:
    sys.exit("cfg sync checks: the request synchronizer is not found exactly once in " + path)
open(path, "w").write(text.replace(old, new))
PY
then
  echo "test cfg sync checks: FAIL, the crossing copy could not be edited"
  exit 1
fi

# Last line and assertions after the first two core cycles
verdict() {
  local log=$1 limit=$2
  local last
  last=$(grep -v "^sim: \|^- \|^cfg checks: \|^\[[0-9]*\] %Error\|^%Error\|^ERROR\|^ *Time: \|^$" "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log" \
      && ! awk '$1 == "sim:" && $2 == "assertion" && ($3 !~ /^[0-9]+$/ || $3 >= limit) { found = 1 } END { exit !found }' limit="$limit" "$log"; then
    echo pass
  else
    echo fail
  fi
}

# Run one case with the checks bound and judge it
# The expectation is either "pass" or the name of the check that must fire.
run_case() {
  local case_dir=$1 case_sources=$2 simulator=$3 expect=$4
  shift 4
  local log=$case_dir/$simulator/run.log
  local result=$case_dir/result
  local limit
  limit=$(echo "$*" | awk '{ period = 0.8; for (i = 1; i <= NF; i++) if ($i ~ /^\+core_ns=/) period = substr($i, 10); print 2000 * period }')
  if ! BENCH_CHECKERS=$checks tests/mutant_cover/bench_run.sh "$case_dir" "$case_sources" "$simulator" "$@" \
      > "$case_dir.out" 2>&1; then
    echo "FAIL, $simulator did not run $* on $case_sources, see $case_dir.out" > "$result"
  elif [ "$expect" = pass ]; then
    if [ "$(verdict "$log" "$limit")" = pass ]; then
      echo "ok, $simulator passes $*" > "$result"
    else
      echo "FAIL, $simulator does not pass $* on $case_sources, see $log" > "$result"
    fi
  elif grep -q "^sim: assertion [0-9]* .*\.u_checks\.$expect$" "$log"; then
    echo "ok, $simulator fires $expect in $* on $case_sources" > "$result"
    grep -m 1 "^sim: assertion [0-9]* .*\.u_checks\.$expect$" "$log" >> "$result"
  else
    echo "FAIL, $simulator does not fire $expect in $* on $case_sources, see $log" > "$result"
  fi
  grep "^cfg checks: " "$log" >> "$result" 2>/dev/null
}

# Start every case, four at a time
cases=()
for simulator in ${simulators//,/ }; do
  index=0
  for run in "${runs[@]}" ; do
    cases+=("$work/$simulator-$index|$sources|$simulator|pass|$run")
    index=$((index + 1))
  done
  cases+=("$work/$simulator-unsynchronized|$work/unsynchronized|$simulator|capture_bundle_steady|+test=commit")
  cases+=("$work/$simulator-slow-core|$sources|$simulator|acknowledge_difference_masked|+test=reset_order +core_ns=4")
done

for entry in "${cases[@]}"; do
  IFS='|' read -r case_dir case_sources simulator expect run <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  mkdir -p "$case_dir"
  echo "test cfg sync checks: $simulator, $run on $case_sources, expecting $expect"
  run_case "$case_dir" "$case_sources" "$simulator" "$expect" $run &
done
wait

# Report the cases in order
status=0
for entry in "${cases[@]}"; do
  IFS='|' read -r case_dir _ <<< "$entry"
  if [ ! -f "$case_dir/result" ]; then
    echo "test cfg sync checks: FAIL, no result in $case_dir"
    status=1
    continue
  fi
  sed 's/^/test cfg sync checks: /' "$case_dir/result"
  if ! head -1 "$case_dir/result" | grep -q "^ok, "; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "test cfg sync checks: PASS"
else
  echo "test cfg sync checks: FAIL"
fi
exit $status
