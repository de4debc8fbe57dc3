#!/usr/bin/env bash
# runs tests/formal/survivor_scan_probe.sv on the RTL and on a mutant (Verilator, the kit's functional SRAM model) and
# compares what each prints: with scan_en at 0 both must print the same in each of 18 stimuli (three SWEEP_SIZE
# values, two LFSR seeds, without a second APPLY and with one that restarts every channel in read round 7 or 40), with
# scan_en at 1 from cycle FROM to cycle TO - 1 in the default stimulus they must differ; prints the first differences
# usage: tests/formal/survivor_scan_probe.sh WORK_FOLDER [MUTANT_PATCH [FROM TO]]; run from the repository's root;
# MUTANT_PATCH defaults to tests/mutants/acq_word_bit27.patch, FROM and TO to 99 and 111; exit 0 only when both hold
set -euo pipefail
work=$1
mutant_patch=${2:-tests/mutants/acq_word_bit27.patch}
from=${3:-99}
to=${4:-111}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

command -v verilator > /dev/null || { echo "survivor_scan_probe: verilator not found" >&2; exit 1; }
for file in "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/formal/survivor_scan_probe.sv tests/formal/sg13g2_slgcp_1.sv "$mutant_patch"; do
    [ -f "$file" ] || { echo "survivor_scan_probe: $file missing" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/rtl" "$work/mutant"
work=$(realpath "$work")
tar cf - $files | tar xf - -C "$work/rtl"
tar cf - $files | tar xf - -C "$work/mutant"
patch -s -p1 --forward --batch -d "$work/mutant" < "$mutant_patch" ||
    { echo "survivor_scan_probe: $mutant_patch does not apply" >&2; exit 1; }

for version in rtl mutant; do
    (cd "$work/$version" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module survivor_scan_probe $files "$OLDPWD/tests/formal/sg13g2_slgcp_1.sv" \
        "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$OLDPWD/tests/formal/survivor_scan_probe.sv" -o probe) > "$work/$version.build.log" 2>&1 ||
        { echo "survivor_scan_probe: the $version build failed; see $work/$version.build.log" >&2; exit 1; }
    for size in 2 30105 10303; do
        for seed in ace1 1234; do
            for round in -1 7 40; do
                "$work/$version/obj_dir/probe" +sweep_size=$size +seed=$seed +restart_round=$round |
                    grep -v '^- Verilator' > "$work/$version.func.$size.$seed.$round.txt"
            done
        done
    done
    "$work/$version/obj_dir/probe" +scan_from="$from" +scan_to="$to" | grep -v '^- Verilator' > "$work/$version.scan.txt"
done

failed=0
same=0
for file in "$work"/rtl.func.*.txt; do
    other=$work/mutant.${file#"$work"/rtl.}
    if cmp -s "$file" "$other"; then
        same=$((same + 1))
    else
        echo "survivor_scan_probe: scan_en 0: the RTL and the mutant differ in $(basename "$file")" >&2
        diff "$file" "$other" | head -n 6 >&2 || true
        failed=1
    fi
done
echo "survivor_scan_probe: scan_en 0: the RTL and the mutant print the same in $same of 18 stimuli" \
    "($(cat "$work"/rtl.func.*.txt | grep -c '^out') interpolants, $(cat "$work"/rtl.func.*.txt | grep -c '^apb') reads)"
if cmp -s "$work/rtl.scan.txt" "$work/mutant.scan.txt"; then
    echo "survivor_scan_probe: scan_en 1 in cycles $from to $((to - 1)): the RTL and the mutant print the same" >&2
    failed=1
else
    echo "survivor_scan_probe: scan_en 1 in cycles $from to $((to - 1)): the RTL and the mutant differ" \
        "($(diff "$work/rtl.scan.txt" "$work/mutant.scan.txt" | grep -c '^<') lines); first differences (< RTL, > mutant):"
    diff "$work/rtl.scan.txt" "$work/mutant.scan.txt" | head -n 8 || true
fi
exit "$failed"
