#!/usr/bin/env bash
# proves the memory derivative's slot schedule with SymbiYosys (tests/formal/pair_schedule.sby), then sees two bad
# inputs fail as they must
# usage: tools/pair_proof.sh WORK_FOLDER; run from the repository's root; exit 0 only when every run ends as expected:
#   ch4, ch5, ch6 (clock-gate cells cut) and ch4_cell, ch5_cell, ch6_cell (cells modelled): PASS, exit 0;
#   adjacent_map, task ch4 on a copy patched by tests/proofs/pair_adjacent_map.patch: FAIL, exit 2, with a
#     counterexample on ctr_sram_pair's assertion, read by tests/formal/pair_trace.py;
#   gated_read_enable, task ch6 on a copy patched by tests/proofs/pair_gated_read_enable.patch: ERROR, exit 16, at
#     the clock-gate cut's check and nowhere else.
# Any other status (UNKNOWN, TIMEOUT, ERROR of a proof), a missing tool or file fails the script.
set -euo pipefail
work=$1
sby_file=tests/formal/pair_schedule.sby
cut_check='ERROR: Assertion failed: selection is not empty: t:$check %ci* t:sg13g2_slgcp_1 %i'

for tool in sby yosys yosys-abc python3 patch; do
    command -v "$tool" > /dev/null || { echo "pair_proof: $tool not found" >&2; exit 1; }
done
[ -f "$sby_file" ] || { echo "pair_proof: $sby_file missing" >&2; exit 1; }
sources=$(sed -n '/^\[files\]$/,$p' "$sby_file" | grep -v '^\[files\]$\|^$')
for file in $sources tests/formal/pair_trace.py tests/proofs/pair_adjacent_map.patch \
    tests/proofs/pair_gated_read_enable.patch; do
    [ -f "$file" ] || { echo "pair_proof: $file missing" >&2; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# run NAME TASK ROOT STATUS CODE: one task of the .sby file in ROOT, run in WORK/NAME; returns 1 unless it ends with
# STATUS and exit CODE
run() {
    local name=$1 task=$2 root=$3 expected=$4 expected_code=$5 start end code status
    start=$(date +%s.%N)
    (cd "$root" && sby -f "$sby_file" -d "$work/$name" "$task") > "$work/$name.log" 2>&1 && code=0 || code=$?
    end=$(date +%s.%N)
    status=$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null || echo none)
    printf 'pair_proof: %-17s task %-8s %-5s exit %2s  %5.1f s\n' "$name" "$task" "$status" "$code" \
        "$(echo "$end - $start" | bc)"
    if [ "$status" != "$expected" ] || [ "$code" != "$expected_code" ]; then
        echo "pair_proof: $name ended $status (exit $code), expected $expected (exit $expected_code);" \
            "see $work/$name.log" >&2
        return 1
    fi
}

# copy NAME PATCH: the .sby file and its sources, patched, in WORK/NAME.src
copy() {
    mkdir -p "$work/$1.src"
    tar cf - "$sby_file" $sources | tar xf - -C "$work/$1.src"
    patch -s -p1 --forward --batch -d "$work/$1.src" < "$2" || { echo "pair_proof: $2 does not apply" >&2; exit 1; }
}

failed=0
for task in ch4 ch5 ch6 ch4_cell ch5_cell ch6_cell; do
    run "$task" "$task" . PASS 0 || failed=$((failed + 1))
done

copy adjacent_map tests/proofs/pair_adjacent_map.patch
if run adjacent_map ch4 "$work/adjacent_map.src" FAIL 2; then
    grep 'summary:   failed assertion' "$work/adjacent_map.log" | sed 's/.*summary: */pair_proof: adjacent_map: /'
    if ! grep -q 'summary:   failed assertion .* at ctr_sram_pair\.sv:' "$work/adjacent_map.log"; then
        echo "pair_proof: adjacent_map failed without ctr_sram_pair's assertion" >&2
        failed=$((failed + 1))
    fi
    python3 tests/formal/pair_trace.py "$work/adjacent_map/engine_0/trace.vcd" > "$work/adjacent_map.trace" ||
        failed=$((failed + 1))
    cat "$work/adjacent_map.trace"
else
    failed=$((failed + 1))
fi

copy gated_read_enable tests/proofs/pair_gated_read_enable.patch
if run gated_read_enable ch6 "$work/gated_read_enable.src" ERROR 16; then
    if [ "$(grep -c '^ERROR' "$work/gated_read_enable/model/design.log")" != 1 ] ||
        ! grep -qxF "$cut_check" "$work/gated_read_enable/model/design.log"; then
        echo "pair_proof: gated_read_enable ended in ERROR elsewhere than the clock-gate cut's check" >&2
        failed=$((failed + 1))
    fi
else
    failed=$((failed + 1))
fi

if [ "$failed" != 0 ]; then
    echo "pair_proof: FAIL, $failed runs or checks not as expected" >&2
    exit 1
fi
echo "pair_proof: PASS, six proofs PASS, adjacent_map FAIL with a counterexample, gated_read_enable refused by the cut"
