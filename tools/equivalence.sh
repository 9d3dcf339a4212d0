#!/usr/bin/env bash
set -euo pipefail

top=$1
work=$(realpath -m "$2")
netlist=$3

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist"
cp -r "$EQUIVALENCE_HINTS" "$work/hints"

libraries=()
for library in $EQUIVALENCE_LIBS; do
  libraries+=(--lib "$library")
done
defines=()
for name in $EQUIVALENCE_DEFINES; do
  defines+=(-D "$name")
done

# the scan outputs exist only once the chains are stitched, so both sides leave them out
gatesyn ref --top "$top" "${libraries[@]}" "${defines[@]}" --remove-port scan_out \
  --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" $EQUIVALENCE_RTL \
  > "$work/reference.log" 2>&1
python3 - "$netlist" "$work/netlist/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

quoted=$(printf "'%s', " $EQUIVALENCE_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['vclk']
constants: {scan_en: 0}
hints: ['hints']
threads: $EQUIVALENCE_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

cd "$work"
eqcheck --config job.yaml
