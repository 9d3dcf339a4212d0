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
quoted=$(printf "'%s', " $EQUIVALENCE_LIBS)

# one proof: $1 job name, then the modules kept as black boxes on both sides
prove() {
  local job=$1
  shift
  local boxes=()
  for module in "$@"; do
    boxes+=(--blackbox "$module")
  done
  local folder=$work/$job

  # eqcheck refuses paths through links and inputs in its working folder
  mkdir -p "$folder/reference" "$folder/netlist"
  gatesyn ref --top "$top" "${libraries[@]}" "${defines[@]}" "${boxes[@]}" \
    --findings "$folder/reference/findings.txt" -o "$folder/reference/reference.v" $RTL_RELEASED \
    > "$folder/reference.log" 2>&1
  gatesyn --top "$top" "${libraries[@]}" "${defines[@]}" "${boxes[@]}" --same-polarity \
    --threads "$EQUIVALENCE_THREADS" -o "$folder/patched.v" $RTL_PATCHED > "$folder/synthesis.log" 2>&1
  python3 "$(dirname "$0")/../scripts/explain_memory_clocks.py" "$job" "$folder/patched.v" \
    "$folder/netlist/netlist.v" $EQUIVALENCE_WRAPPERS > "$folder/explained.txt"

  cat > "$folder/job.yaml" <<JOB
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
threads: $EQUIVALENCE_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
}

rm -rf "$work"
status=0

# wrappers boxed: everything outside them, their pins included
prove wrappers $EQUIVALENCE_BLACKBOXES $EQUIVALENCE_WRAPPERS || status=1
grep -h "Verdict" "$work/wrappers/run.log" || echo "wrappers: no verdict"

# memories boxed: every memory pin but the gated clocks
prove memories $EQUIVALENCE_BLACKBOXES || status=1
grep -h "Verdict" "$work/memories/run.log" || echo "memories: no verdict"

exit $status
