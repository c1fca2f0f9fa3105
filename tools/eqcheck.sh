#!/usr/bin/env bash
# Equivalence of a scan netlist with the RTL
set -euo pipefail

synth_dir=$1
netlist=$2
out_dir=$(realpath -m "$3")
rm -rf "$out_dir"
mkdir -p "$out_dir/in"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
lib_options=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_options[@]}" --remove-port scan_out --threads "$EQ_THREADS" \
  -o "$out_dir/in/ref.v" $RTL_FILES > "$out_dir/ref.log" 2>&1 || { tail -20 "$out_dir/ref.log"; exit 1; }
touch "$out_dir/in/ref.v.boxes"

# Copy the netlist with scan_out turned into an inner wire
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$out_dir/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$synth_dir/stages" "$out_dir/in/stages"

# Write the job
libs=$(printf "'%s', " $SYNTH_LIBS $MACRO_LIBS)
cat > "$out_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove, from the real folder
echo "eqcheck: proving"
cd "$out_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -eq 0 ]; then
  echo "eqcheck: PASS"
else
  echo "eqcheck: FAIL (exit $status)"
fi
exit $status
