#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$(realpath -m "$1")
work=$2
stages=$(realpath -m "$3")
shift 3
rtl_files=()
for file in "$@"; do rtl_files+=("$(realpath -m "$file")"); done
top=fofb_engine

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

for file in "$netlist" "${rtl_files[@]}" "${libraries[@]}"; do
    [ -f "$file" ] || { echo "FAIL: equivalence: missing $file"; exit 1; }
done
[ -d "$stages" ] || { echo "FAIL: equivalence: missing synthesis stages $stages"; exit 1; }

# Work in the real folder, with the inputs one folder below, since eqcheck
# refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Take the scan outputs off a copy of the netlist. The RTL ties them low, and
# the stitched chains drive them only while scan_en is high.
echo "equivalence: copying $netlist without scan_out"
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+fofb_engine\s*\(([^;]*)\)\s*;", text)
if not header:
    sys.exit("FAIL: equivalence: no module fofb_engine in the netlist")
ports = [port for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("FAIL: equivalence: no output scan_out[7:0] in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" in/stages

# Write the reference, without the scan outputs
echo "equivalence: writing the reference from ${#rtl_files[@]} RTL files"
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
define_options=()
for name in ${RTL_DEFINES:-}; do define_options+=(-D "$name"); done
echo "equivalence: defines ${RTL_DEFINES:-none}"
gatesyn ref --top $top "${lib_options[@]}" "${define_options[@]}" --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v "${rtl_files[@]}" > ref.log 2>&1 \
    || { cat ref.log; echo "FAIL: equivalence: no reference"; exit 1; }
grep -vE "^(wire|module|file|box|memory) " in/findings.txt || true

# Let an x of the RTL match any value where the findings name one, since the
# netlist then holds whatever value synthesis chose
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " in/findings.txt; then
    golden_x=dont_care
    echo "equivalence: the RTL has unknown values, so golden_x is dont_care"
fi

# Hold scan_en low, since the scan muxes are not in the RTL. Both clocks are
# listed, so the glitch rule is off and the crossings are left to sign-off.
# Both designs start from both resets, without which no relation between the
# registers is found.
liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence: proving $(basename "$netlist") against the RTL"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -20 run.log
if [ $status -ne 0 ]; then
    echo "FAIL: equivalence (exit $status), see $work/run.log"
    exit 1
fi
echo "PASS: equivalence of $(basename "$netlist") with the RTL"
