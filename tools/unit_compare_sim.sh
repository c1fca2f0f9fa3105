#!/usr/bin/env bash
# Simulator calls of the unit comparison
set -uo pipefail

action=$1
simulator=$2
work_dir=$3
shift 3

case "$action:$simulator" in
  build:fourstate)
    # Check the sources and keep the options for the runs, which build into the cache on first use
    file_list=$1
    shift
    options=(-nospecify --threads 1 --build-threads 4 --cache "$work_dir/cache" --timescale 1ns/1ps -f "$file_list")
    for top in "$@"; do
      options+=(--top "$top")
    done
    printf '%s\n' "${options[@]}" > "$work_dir/run.args"
    mkdir -p "$work_dir/cache"
    poppy sim --lint-only "${options[@]}" > "$work_dir/build.log" 2>&1
    status=$?
    tail -20 "$work_dir/build.log"
    exit $status
    ;;

  build:verilator)
    # Build one binary for every run, on four threads
    file_list=$1
    shift
    rm -rf "$work_dir/obj"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
      --timescale 1ns/1ps --Mdir "$work_dir/obj" -o simulation -f "$file_list" > "$work_dir/build.log" 2>&1
    status=$?
    tail -20 "$work_dir/build.log"
    [ -x "$work_dir/obj/simulation" ] || exit 1
    exit $status
    ;;

  run:fourstate)
    log=$1
    run_dir=$2
    shift 2
    mapfile -t options < "$work_dir/run.args"
    (cd "$run_dir" && poppy sim "${options[@]}" "$@") > "$log" 2>&1
    status=$?
    ;;

  run:verilator)
    # Keep running past an $error, so that the comparison counts every mismatch
    log=$1
    run_dir=$2
    shift 2
    (cd "$run_dir" && "$work_dir/obj/simulation" +verilator+error+limit+1000000 "$@") > "$log" 2>&1
    status=$?
    ;;

  *)
    echo "unit compare sim: unknown call $action $simulator" >&2
    exit 2
    ;;
esac

# Restate assertion failures and other errors in neutral lines
awk '
  /^ERROR: .*concurrent assertion failed/ { pending = 1; next }
  pending && /Time: [0-9]+/ {
    match($0, /Time: [0-9]+/); time = substr($0, RSTART + 6, RLENGTH - 6)
    match($0, /Scope: [^ ]+/); scope = substr($0, RSTART + 7, RLENGTH - 7)
    print "sim: assertion " time " " scope; pending = 0; next
  }
  pending { print "sim: assertion unknown unknown"; pending = 0 }
  /^ERROR: / || /^poppy: error/ { print "sim: error " $0; next }
  /^\[[0-9]+\] %Error: .*Assertion failed in / && !/unit compare:/ {
    time = substr($1, 2, length($1) - 2)
    match($0, /Assertion failed in [^ :]+/); scope = substr($0, RSTART + 20, RLENGTH - 20)
    print "sim: assertion " time " " scope; next
  }
  /%Error/ { print "sim: error " $0 }
  END { if (pending) print "sim: assertion unknown unknown" }' "$log" >> "$log.sim"
echo "sim: exit $status" >> "$log.sim"
cat "$log.sim" >> "$log"
rm -f "$log.sim"
exit 0
