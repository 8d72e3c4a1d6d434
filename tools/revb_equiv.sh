#!/bin/bash
# Revision B netlist against revision A's
set -euo pipefail

reference=$(realpath -m "$1")
netlist=$(realpath -m "$2")
work=$3
wall=${4:-1200}
top=fofb_engine

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

for file in "$reference" "$netlist" "${libraries[@]}"; do
    [ -f "$file" ] || { echo "FAIL: revision B equivalence: missing $file"; exit 1; }
done

# Work in the real folder, with the inputs one folder below, since eqcheck
# refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/ref.log"
mkdir -p "$work/in"
cd "$work"
cp "$reference" in/revision_a.v
cp "$netlist" in/net.v

# Write the reference from revision A's netlist
echo "revision B equivalence: writing the reference from $(basename "$reference")"
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
gatesyn ref --top $top "${lib_options[@]}" --findings in/findings.txt -o in/ref.v in/revision_a.v > ref.log 2>&1 \
    || { cat ref.log; echo "FAIL: revision B equivalence: no reference"; exit 1; }
if grep -vE "^(wire|module|file|box|memory) " in/findings.txt; then
    echo "FAIL: revision B equivalence: the reference has the findings above, which a routed netlist must not have"
    exit 1
fi

# Pair the registers by name, since the ECO keeps every register and its name.
# Both netlists hold the same scan chains, so scan_en stays free and the scan
# outputs are compared too. Both clocks are listed, so the glitch rule is off
# and the crossings are left to sign-off.
liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
threads: 4
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "revision B equivalence: proving $(basename "$netlist") against $(basename "$reference"), at most $wall s"
start=$(date +%s.%N)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")
grep -E "Verdict|diagnosis" run.log || tail -20 run.log
echo "revision B equivalence: eqcheck took $seconds s of wall time"
if [ $status -ne 0 ]; then
    echo "FAIL: revision B equivalence (exit $status), see $work/run.log"
    exit 1
fi
echo "PASS: revision B equivalence of $(basename "$netlist") with $(basename "$reference")"
