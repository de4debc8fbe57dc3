#!/usr/bin/env bash
# proves a layout netlist equal to the RTL in the functional mode with gatesyn's reference and eqcheck
# usage: tools/equivalence.sh NETLIST STAGES WORK_FOLDER; STAGES is the synthesis stage folder that guides
# the search; the RTL files and the SRAM come from the design file DESIGN (default design.json)
set -euo pipefail
netlist=$1
stages=$2
work=$3
design=${DESIGN:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
sram_cell=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' "$design")
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder: work in the real folder, inputs one level down
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$stages" "$work/in/stages"

# the reference: the RTL without the scan outputs, which the RTL ties low and the layout stitches
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1

# the netlist without the scan outputs: the port goes, its drivers stay as unread cells
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\s*\)', ')', text, count=1)
text = re.sub(r'\boutput\s*\[8:0\]\s*scan_out\s*;', 'wire [8:0] scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
golden_x: free
mode: settled
coarse_cells: true
clock: [clk_dsp, pclk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > result.txt 2>&1 && status=0 || status=$?
tail -5 result.txt
exit $status
