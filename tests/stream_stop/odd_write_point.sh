#!/usr/bin/env bash
# Stream held still at an odd write point
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 DESIGN_JSON SOURCES fourstate|verilator pass|fail WORK" >&2
  exit 2
fi
design=$1
sources=$2
simulator=$3
expected=$4
work=$5
case "$simulator" in
  fourstate|verilator) ;;
  *) echo "odd write point: unknown simulator $simulator" >&2; exit 2 ;;
esac
case "$expected" in
  pass|fail) ;;
  *) echo "odd write point: the expected verdict must be pass or fail, not $expected" >&2; exit 2 ;;
esac
if [ -z "$work" ] || [ "$work" = / ]; then
  echo "odd write point: WORK must name a folder of its own" >&2
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# List the sources in the order of the design description, taken from the given tree
# The description names its tree as build/revX/src, which SOURCES replaces.
if ! period=$(python3 - "$design" "$sources" "$simulator" "$work" <<'PY'
import glob, json, os, re, sys
sys.path.insert(0, "scripts")
from unit_compare import STAND_IN_CELLS
design_path, sources, simulator, work = sys.argv[1:5]
design = json.load(open(design_path))
lines = []
if simulator == "fourstate":
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not models:
        sys.exit("odd write point: no kit cell models under " + platform)
    lines += ["-v " + model for model in models]
else:
    with open(os.path.join(work, "cells.v"), "w") as handle:
        handle.write(STAND_IN_CELLS)
    lines.append(os.path.abspath(os.path.join(work, "cells.v")))
for path in design["files"] + design["bench"]["files"]:
    path = re.sub(r"^build/[^/]+/src/", sources.rstrip("/") + "/", path)
    if not os.path.exists(path):
        sys.exit("odd write point: missing source " + path)
    lines.append(os.path.abspath(path))
open(os.path.join(work, "files.f"), "w").write("\n".join(lines) + "\n")
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if not clocks:
    sys.exit("odd write point: no clk_core in " + design_path)
print(clocks[0]["period_ns"])
PY
); then
  echo "odd write point: no verdict, no file list for $sources"
  exit 1
fi

# Build, then run from the repository root, where the bench finds its cases
echo "odd write point: $simulator: building $sources for $design"
started=$(date +%s)
if ! tools/unit_compare_sim.sh build "$simulator" "$work" "$work/files.f" drava_trg_tb > "$work/build.out" 2>&1; then
  tail -20 "$work/build.out"
  echo "odd write point: no verdict, the $simulator build failed"
  exit 1
fi
built=$(date +%s)
echo "odd write point: $simulator: built in $((built - started)) s, running +test=stream_stop +period_ns=$period"
log=$work/run.log
tools/unit_compare_sim.sh run "$simulator" "$work" "$log" "$(pwd)" +test=stream_stop +period_ns="$period"
echo "odd write point: $simulator: ran in $(($(date +%s) - built)) s"
grep "^bench: .* stream stop .*: \(PASS\|FAIL\)$" "$log" | sed 's/^bench: t=[^ ]* core=[0-9]* /odd write point: /'

# Take the verdict from the bench's last line, and only from a run that went through every part
verdict=none
if ! grep -q "^bench: .* stream stop: [0-9]* parts run, [0-9]* failed$" "$log"; then
  echo "odd write point: the run ended before its last part"
elif grep -q "^BENCH PASS$" "$log"; then
  verdict=pass
elif grep -q "^BENCH FAIL [0-9]* errors$" "$log"; then
  verdict=fail
else
  echo "odd write point: the run ended without the bench's verdict line"
fi

# Count a simulator error or a late assertion against a passing bench
# Assertions within two clk_core periods of time zero fire before the core reset has acted, and are not failures.
early_ps=$(python3 -c "print(round(2000 * $period))")
problems=$(awk -v early="$early_ps" '
  $1 == "sim:" && $2 == "assertion" && $3 ~ /^[0-9]+$/ && $3 + 0 < early + 0 { next }
  $1 == "sim:" && ($2 == "assertion" || $2 == "error") { print }' "$log")
if ! grep -q "^sim: exit " "$log"; then
  echo "odd write point: no exit status from the simulator"
  verdict=none
elif [ "$verdict" = pass ] && [ -n "$problems" ]; then
  echo "$problems" | head -5
  verdict=fail
fi
if [ "$verdict" = fail ]; then
  grep "^BENCH FAIL t=" "$log" | head -3
fi

echo "odd write point: verdict $verdict, expected $expected ($simulator, $sources)"
[ "$verdict" = "$expected" ]
