#!/usr/bin/env bash
# Four-state simulation of a testbench and a netlist
set -euo pipefail

work_dir=$1
top=$2
shift 2

# Run without specify blocks, so that cell models take their undelayed inputs
mkdir -p "$work_dir/cache"
exec poppy sim -nospecify --threads 4 --build-threads 4 --cache "$work_dir/cache" --top "$top" "$@"
