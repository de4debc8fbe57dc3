#!/usr/bin/env bash
# proves with gatesyn and eqcheck that the RTL of an older commit and the RTL of the working tree are sequentially
# equivalent in the functional mode, register by register, with clock gates proved as the enables they replace
# usage: tools/rtl_release_proof.sh OLD_COMMIT WORK_FOLDER [PATCH]; run from the repository's root; PATCH, if given,
# is applied to a copy of the working tree's RTL (for a check on a bad input); exit 0 only when all three proofs pass.
# Both RTLs come from the design file DESIGN (default design.json) of their commit.
# eqcheck takes a netlist, not a reference, as the candidate, and it left a netlist paired register by register with
# an RTL undecided (tools/README.rst, section Equivalence). So each RTL is synthesized alike, every
# register kept under its own name and polarity (--registers keep --block --same-polarity), no hard rewrites
# (--provable), and three proofs run, each with scan_en and test_mode held at 0, the functional mode:
#   release: the old netlist against the new, registers paired one to one from the first frame, each library clock
#            gate standing for its registers' enable (clock_gates: as_enables);
#   old, new: each netlist against its own RTL, mode settled, as tools/equivalence.sh proves the layout.
set -euo pipefail
old=$1
work=$2
patch_file=${3:+$(realpath "$3")}
budget=${BUDGET:-1500}
threads=${THREADS:-4}
design=${DESIGN:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
sram_cell=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' "$design")
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder: work in the real folder, inputs one level down
rm -rf "$work"
mkdir -p "$work/in" "$work/old" "$work/new"
work=$(realpath "$work")
git archive "$old" rtl "$design" | tar xf - -C "$work/old"
old_files=$(cd "$work/old" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
old_sram_cell=$(cd "$work/old" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' "$design")
if [ "$old_sram_cell" != "$sram_cell" ]; then
    echo "rtl_release_proof: $old's $design names the SRAM $old_sram_cell, the working tree's $sram_cell"
    exit 1
fi
tar cf - $files | tar xf - -C "$work/new"
if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$work/new" < "$patch_file"
fi

# references and netlists of both RTLs, made alike
synthesize() {
    local name=$1 folder=$2
    shift 2
    (cd "$folder" && gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --findings "$work/in/$name.findings" \
        -o "$work/in/$name.v" "$@") > "$work/${name}_ref.log" 2>&1
    (cd "$folder" && gatesyn --top "$top" --lib "$cell_lib" --lib "$sram_lib" --threads "$threads" --registers keep \
        --block --provable --same-polarity --stages "$work/in/${name}_stages" -o "$work/in/${name}_net.v" "$@") \
        > "$work/${name}_synth.log" 2>&1
}
synthesize old "$work/old" $old_files
synthesize new "$work/new" $files

# job NAME GOLDEN CANDIDATE LINES: one eqcheck job
job() {
    cat > "$work/$1.yaml" <<JOB
input_paths:
  - $2
  - $3
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
$4
clock: [clk_dsp, pclk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: $budget
threads: $threads
report_json: $1.json
log_file: $1.eqcheck.log
JOB
}
job release "['in/old_net.v']" "['in/new_net.v']" "registers: paired
clock_gates: as_enables"
for name in old new; do
    job "$name" "['in/$name.v', 'in/$name.v.boxes']" "['in/${name}_net.v', 'in/$name.v.boxes']" "mode: settled
golden_x: free
coarse_cells: true
hints: ['in/${name}_stages']"
done

cd "$work"
status=0
for name in release old new; do
    eqcheck --config "$name.yaml" > "$name.txt" 2>&1 && code=0 || code=$?
    echo "$name: exit $code: $(grep -m1 'Verdict' "$name.txt" | sed 's/.*Verdict: //')"
    [ "$code" -eq 0 ] || status=$code
done
exit $status
