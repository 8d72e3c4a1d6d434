#!/bin/bash
# Mutant against the RTL in eqcheck
set -euo pipefail

original_dir=$(realpath -m "$1")
mutant_dir=$(realpath -m "$2")
work=$3
wall=${4:-600}
top=fofb_engine
root=$(dirname "$(dirname "$(realpath "$0")")")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
files=$(python3 -c 'import json, sys; print(" ".join(f.split("/")[1] for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# Work in the real folder with the inputs one level below, as eqcheck asks
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
cd "$work"

# Write the original as the reference
sources=()
for file in $files; do sources+=("$original_dir/$file"); done
echo "eqcheck: writing the reference from ${#sources[@]} files"
gatesyn ref --top $top "${lib_options[@]}" --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1 \
    || { tail -5 ref.log; echo "FAIL: eqcheck: no reference"; exit 1; }

# Synthesize the mutant with the team's script and constraints
sources=()
for file in $files; do sources+=("$mutant_dir/$file"); done
echo "eqcheck: synthesizing the mutant"
gatesyn "$root/tools/synth.tcl" "$work/synth" "$root/constraints/${top}_func.sdc" "${sources[@]}" > synth.log 2>&1 \
    || { tail -5 synth.log; echo "FAIL: eqcheck: no mutant netlist"; exit 1; }
cp "$work/synth/$top.v" in/net.v
cp -r "$work/synth/stages" in/stages

liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 4
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: mutant netlist against the original RTL, at most $wall s"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -20 run.log
echo "eqcheck: exit $status"
[ $status -eq 0 ]
