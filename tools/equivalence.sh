#!/bin/bash
# Equivalence of a tile netlist with its RTL: equivalence.sh NETLIST STAGES WORK RTL...
# Scan is compared in functional mode: scan_en held low and scan_out taken off both designs.
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
rtl=("$@")

top=${FLOW_DESIGN}
corner_libs=()
for flavor in L R SL; do
    for group in AO_${flavor}VT_SS_nldm_211120.lib.gz INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
                 OA_${flavor}VT_SS_nldm_211120.lib.gz SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
                 SEQ_${flavor}VT_SS_nldm_220123.lib; do
        corner_libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
    done
done

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

lib_args=()
for lib in "${corner_libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# The netlist without its scan outputs, which become an inner wire
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# An x in the RTL (a read past the end of an array) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${corner_libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_*']"
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIV_THREADS:-8}"
    echo "budget_wall_s: ${EQUIV_WALL:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
