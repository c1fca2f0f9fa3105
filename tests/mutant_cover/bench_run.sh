#!/usr/bin/env bash
# One testbench run of a copy of the 2.0 sources
set -uo pipefail

work=$1
sources=$2
simulator=$3
shift 3
design=eco/rev2.0/design.json
sim_dir=$work/$simulator
rm -rf "$sim_dir"
mkdir -p "$sim_dir"

# List the copy's RTL and bench files in the order of the design description,
# with the checkers that BENCH_CHECKERS names ahead of the bench top
if ! python3 - "$design" "$sources" "$simulator" "$sim_dir" ${BENCH_CHECKERS:-} <<'PY'
import glob, json, os, sys
sys.path.insert(0, "scripts")
from unit_compare import STAND_IN_CELLS
design_path, sources, simulator, sim_dir = sys.argv[1:5]
checkers = sys.argv[5:]
design = json.load(open(design_path))
prefix = "build/rev2.0/src/"
lines = []
if simulator == "fourstate":
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not models:
        sys.exit("bench run: no kit cell models under " + platform)
    lines += ["-v " + model for model in models]
else:
    with open(os.path.join(sim_dir, "cells.v"), "w") as handle:
        handle.write(STAND_IN_CELLS)
    lines.append(os.path.abspath(os.path.join(sim_dir, "cells.v")))
bench_files = design["bench"]["files"]
for path in design["files"] + bench_files[:-1] + checkers + bench_files[-1:]:
    if path.startswith(prefix):
        path = os.path.join(sources, path[len(prefix):])
    if not os.path.exists(path):
        sys.exit("bench run: missing source " + path)
    lines.append(os.path.abspath(path))
open(os.path.join(sim_dir, "files.f"), "w").write("\n".join(lines) + "\n")
PY
then
  echo "bench run: FAIL, no file list for $sources"
  exit 1
fi

# Build, then run from the repository root, where the bench finds its cases
echo "bench run: $simulator: building $sources"
if ! tools/unit_compare_sim.sh build "$simulator" "$sim_dir" "$sim_dir/files.f" drava_trg_tb > "$sim_dir/build.out" 2>&1; then
  tail -20 "$sim_dir/build.out"
  echo "bench run: FAIL, $simulator build of $sources"
  exit 1
fi
log=$sim_dir/run.log
echo "bench run: $simulator: $* +period_ns=0.8"
tools/unit_compare_sim.sh run "$simulator" "$sim_dir" "$log" "$(pwd)" "$@" +period_ns=0.8
if ! grep -q "^sim: exit " "$log"; then
  echo "bench run: FAIL, no exit status in $log"
  exit 1
fi
grep "^BENCH \|^sim: " "$log" | head -8
exit 0
