#!/usr/bin/env bash
set -euo pipefail

top=$1
work=$(realpath -m "$2")

libraries=()
for library in $EQUIVALENCE_LIBS; do
  libraries+=(--lib "$library")
done
defines=()
for name in $EQUIVALENCE_DEFINES; do
  defines+=(-D "$name")
done
boxes=()
for module in ${EQUIVALENCE_BLACKBOXES:-}; do
  boxes+=(--blackbox "$module")
done
quoted=$(printf "'%s', " $EQUIVALENCE_LIBS)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/reference" "$work/patched" "$work/netlist"

gatesyn ref --top "$top" "${libraries[@]}" "${defines[@]}" "${boxes[@]}" \
  --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" $RTL_RELEASED \
  > "$work/reference.log" 2>&1

# the patched design's boxes serve both sides, so that a pin added to a box stays open in the
# released design
gatesyn ref --top "$top" "${libraries[@]}" "${defines[@]}" "${boxes[@]}" \
  -o "$work/patched/reference.v" $RTL_PATCHED > "$work/patched.log" 2>&1

gatesyn --top "$top" "${libraries[@]}" "${defines[@]}" "${boxes[@]}" --same-polarity \
  --threads "$EQUIVALENCE_THREADS" -o "$work/patched.v" $RTL_PATCHED > "$work/synthesis.log" 2>&1

# outputs that only the patched design has leave its netlist; each must be there
python3 - "$work/patched.v" "$work/netlist/netlist.v" ${EQUIVALENCE_ADDED:-} <<'PYTHON'
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
ports = [port.strip() for port in header.group(1).split(",")]
missing = [port for port in removed if port not in ports]
if missing:
    sys.exit(f"the patched netlist has no output {' '.join(missing)}")
kept = [port for port in ports if port not in removed]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for port in removed:
    declaration = rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;"
    text, count = re.subn(declaration, lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
    if count != 1:
        sys.exit(f"{port} is no output of the patched netlist")
    print(f"{port}: left out of the patched netlist")
open(target, "w").write(text)
PYTHON

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['reference/reference.v', 'patched/reference.v.boxes']
  - ['netlist/netlist.v', 'patched/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['vclk']
constants: {scan_en: 0}
threads: $EQUIVALENCE_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h -m 3 "Found difference" "$work/run.log" || true
grep -h "Verdict" "$work/run.log" || echo "$top: no verdict"
exit $status
