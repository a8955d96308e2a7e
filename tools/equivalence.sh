#!/usr/bin/env bash
# Proves a netlist equal to the RTL with eqcheck
set -euo pipefail

work=$1 top=$2 file_list=$3 netlist=$4 stages=$5 clocks=$6 constants=$7 removed=$8

# eqcheck refuses symbolic links in its paths and inputs beside its job
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Reference with the scan outputs taken off
libs=()
for lib in $EQUIVALENCE_LIBS; do libs+=(--lib "$lib"); done
remove=()
for port in $removed; do remove+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${libs[@]}" "${remove[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" -f "$file_list" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Job
join() { local IFS=,; echo "$*"; }
clock_list=$(join $clocks)
held=()
for pair in $constants; do held+=("${pair%%=*}: ${pair#*=}"); done
lib_list=$(for lib in $EQUIVALENCE_LIBS; do printf "'%s'," "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%,}]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {$(join "${held[@]}")}
hints: ['in/stages']
threads: $EQUIVALENCE_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
