#!/usr/bin/env bash
# proves with gatesyn and eqcheck that a mutant of the RTL, given as a patch, changes no output of the block
# usage: tools/mutant_proof.sh PATCH WORK_FOLDER; run from the repository's root; exit 0 only when both proofs pass;
# the RTL files and the SRAM come from the design file DESIGN (default design.json)
# The mutated RTL is synthesized. Proof 1 shows the mutant's netlist equal to the mutated RTL (mode settled, as
# tools/equivalence.sh). Proof 2 shows the same netlist equal to the unchanged RTL in mode reset: from rst_n held
# low for four ticks of both clocks, every output agrees in every later frame, for all inputs and later resets.
# Both proofs hold scan_en and test_mode at 0, the functional mode.
set -euo pipefail
patch_file=$(realpath "$1")
work=$2
budget=${BUDGET:-1500}
threads=${THREADS:-4}
design=${DESIGN:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
sram_cell=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' "$design")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$sram/lib/${sram_cell}_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder: work in the real folder, inputs one level down
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
work=$(realpath "$work")
tar cf - $files | tar xf - -C "$work/mutant"
patch -s -p1 -d "$work/mutant" < "$patch_file"
mutant_files=$(for f in $files; do printf '%s ' "$work/mutant/$f"; done)

# references of the unchanged and the mutated RTL
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --findings "$work/in/gold.findings" \
    -o "$work/in/gold.v" $files > "$work/gold.log" 2>&1
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --findings "$work/in/mutant.findings" \
    -o "$work/in/mutant.v" $mutant_files > "$work/mutant.log" 2>&1

# the mutant's netlist, by the project's synthesis script
gatesyn tools/synth.tcl threads="$threads" cell_lib="$cell_lib" macro_libs="$sram_lib" \
    tech_lef="$platform/lef/sg13g2_tech.lef" cell_lef="$platform/lef/sg13g2_stdcell.lef" \
    macro_lefs="$sram/lef/$sram_cell.lef" sdc_dir=/opt/signoff top="$top" \
    files="$mutant_files" sdc=constraints/ctr_flow.sdc stages="$work/in/stages" netlist="$work/in/net.v" \
    > "$work/synth.log" 2>&1

# job NAME GOLDEN MODE_LINES: one eqcheck job of the netlist against a reference
job() {
    cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
golden_x: free
$3
coarse_cells: true
clock: [clk_dsp, pclk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: $1.json
log_file: $1.log
JOB
}
job synthesis mutant "mode: settled"
job proof gold "mode: reset
reset: {rst_n: 0}
reset_cycles: 4"

cd "$work"
status=0
for name in synthesis proof; do
    eqcheck --config "$name.yaml" > "$name.txt" 2>&1 && code=0 || code=$?
    echo "$name: exit $code: $(grep -m1 'Verdict' "$name.txt" | sed 's/.*Verdict: //')"
    [ "$code" -eq 0 ] || status=$code
done
exit $status
