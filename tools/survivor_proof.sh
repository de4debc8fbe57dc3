#!/usr/bin/env bash
# proves with SymbiYosys that mutant survivors 4 and 23 (the latter in mode func, scan_en 0) change no output of the
# block, sees a mutant of the same signal that does change an output, and a bad input of each harness, fail with a
# counterexample; then shows survivor 23 at the ports with scan_en at 1 (tests/formal/survivor_scan_probe.sh)
# usage: tools/survivor_proof.sh WORK_FOLDER; run from the repository's root; at most SURVIVOR_PROOF_CORES cores at a
# time, 4 by default (a k-induction task runs its base case and its induction step side by side: task metric counts
# as two cores, task peak as one, since its base case of 2 steps ends within seconds; the two probes build with two
# threads each, side by side from 4 cores, else one after the other); exit 0 only when every run ends as expected:
#   s4_wave, s4_loops: tasks wave and loops of tests/formal/survivor_farrow.sby with the mutant of
#     tests/mutants/farrow_s1_a1_q_unreset.patch: PASS, exit 0;
#   s4_wave_stuck: task wave with the mutant of tests/mutants/farrow_s1_a1_q_bit0_stuck.patch: FAIL, exit 2, on an
#     assertion of tests/formal/survivor_farrow.sv;
#   s4_loops_unqualified: task loops with tests/formal/survivor_loops_unqualified.patch: FAIL, exit 2, on an assertion
#     of tests/formal/survivor_loops.sv;
#   s4_reach: task wave with the survivor-4 mutant and tests/formal/survivor_farrow_reach.patch, which asserts that
#     the copies' s3_y_q never differ: FAIL, exit 2, so the model reaches the mutant's difference;
#   s23_metric, s23_peak: tasks metric and peak of tests/formal/survivor_acq.sby with the mutant of
#     tests/mutants/acq_word_bit27.patch: PASS, exit 0;
#   s23_metric_unclear: task metric_bmc with tests/formal/survivor_metric_unclear.patch (the CLEAR pass writes
#     nothing): FAIL, exit 2, on an assertion of tests/formal/survivor_metric.sv;
#   s23_peak_bit0: task peak_bmc with the mutant of tests/mutants/acq_word_bit0.patch and the stimulus of
#     tests/formal/survivor_peak_stimulus.patch: FAIL, exit 2, on an assertion of tests/formal/survivor_peak.sv;
#   s23_scan: tests/formal/survivor_scan_probe.sh with tests/mutants/acq_word_bit27.patch: exit 0 (the RTL and the
#     mutant agree with scan_en at 0 and differ with scan_en at 1 for 12 cycles);
#   s23_scan_unchanged: the same with tests/mutants/farrow_s1_a1_q_unreset.patch, which this stimulus does not show:
#     exit 1 (no difference).
# Any other status (UNKNOWN, TIMEOUT, ERROR, a FAIL of a proof), a missing tool or file, or a patch that does not
# apply fails the script. Each counterexample is summarised by tests/formal/survivor_trace.py.
set -euo pipefail
work=$1
jobs=${SURVIVOR_PROOF_CORES:-4}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "survivor_proof: SURVIVOR_PROOF_CORES must be a count of cores" >&2; exit 1; }
farrow_sby=tests/formal/survivor_farrow.sby
acq_sby=tests/formal/survivor_acq.sby
sources="rtl tests/formal"

for tool in sby yosys yosys-abc python3 patch verilator; do
    command -v "$tool" > /dev/null || { echo "survivor_proof: $tool not found" >&2; exit 1; }
done
for file in "$farrow_sby" tests/formal/survivor_farrow.sv tests/formal/survivor_loops.sv tests/formal/survivor_top.v \
    tests/formal/survivor_cut.py tests/formal/survivor_init.py tests/formal/survivor_trace.py \
    tests/formal/sg13g2_slgcp_1.sv tests/formal/survivor_loops_unqualified.patch tests/formal/survivor_scan_probe.sh \
    tests/formal/survivor_farrow_reach.patch \
    "$acq_sby" tests/formal/survivor_metric.sv tests/formal/survivor_peak.sv tests/formal/survivor_spacing.sv \
    tests/formal/survivor_slgcp.v tests/formal/survivor_metric_unclear.patch tests/formal/survivor_peak_stimulus.patch \
    tests/mutants/acq_word_bit0.patch \
    tests/formal/survivor_scan_probe.sv tests/mutants/acq_word_bit27.patch \
    tests/mutants/farrow_s1_a1_q_unreset.patch tests/mutants/farrow_s1_a1_q_bit0_stuck.patch; do
    [ -f "$file" ] || { echo "survivor_proof: $file missing" >&2; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# prepare NAME MODULE MUTANT_PATCH [HARNESS_PATCH]: WORK/NAME.src holds rtl/ and tests/formal/, and
# mutant/MODULE_mutant.sv, rtl/MODULE.sv patched by MUTANT_PATCH with its module renamed MODULE_mutant; HARNESS_PATCH,
# if given, is applied to the copy
prepare() {
    local name=$1 module=$2 mutant_patch=$3 harness_patch=${4:-} src=$work/$1.src
    mkdir -p "$src/mutant" "$work/$name.patched"
    tar cf - $sources | tar xf - -C "$src"
    tar cf - "rtl/$module.sv" | tar xf - -C "$work/$name.patched"
    patch -s -p1 --forward --batch -d "$work/$name.patched" < "$mutant_patch" ||
        { echo "survivor_proof: $mutant_patch does not apply" >&2; return 1; }
    sed "s/^module $module\$/module ${module}_mutant/" "$work/$name.patched/rtl/$module.sv" > "$src/mutant/${module}_mutant.sv"
    [ "$(grep -c "^module ${module}_mutant\$" "$src/mutant/${module}_mutant.sv")" = 1 ] ||
        { echo "survivor_proof: no module $module in the patched rtl/$module.sv" >&2; return 1; }
    if [ -n "$harness_patch" ]; then
        patch -s -p1 --forward --batch -d "$src" < "$harness_patch" ||
            { echo "survivor_proof: $harness_patch does not apply" >&2; return 1; }
    fi
}

# run NAME SBY TASK STATUS CODE: one task of the .sby file in WORK/NAME.src, in WORK/NAME; writes WORK/NAME.result
# and returns 1 unless the task ends with STATUS and exit CODE
run() {
    local name=$1 sby_file=$2 task=$3 expected=$4 expected_code=$5 start end code status
    start=$(date +%s.%N)
    (cd "$work/$name.src" && sby -f "$sby_file" -d "$work/$name" "$task") > "$work/$name.log" 2>&1 && code=0 || code=$?
    end=$(date +%s.%N)
    status=$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null || echo none)
    printf 'survivor_proof: %-21s task %-10s %-7s exit %2s  %6.1f s\n' "$name" "$task" "$status" "$code" \
        "$(echo "$end - $start" | bc)" > "$work/$name.result"
    if [ "$status" != "$expected" ] || [ "$code" != "$expected_code" ]; then
        echo "survivor_proof: $name ended $status (exit $code), expected $expected (exit $expected_code);" \
            "see $work/$name.log" >> "$work/$name.result"
        return 1
    fi
}

# must_fail NAME HARNESS TRACE_ARGS...: after a FAIL, requires the failed assertion in tests/formal/HARNESS and
# summarises the counterexample
must_fail() {
    local name=$1 harness=$2
    shift 2
    grep 'summary:   failed assertion' "$work/$name.log" | sed "s/.*summary: */survivor_proof: $name: /"
    if ! grep -q "summary:   failed assertion .* at $harness:" "$work/$name.log"; then
        echo "survivor_proof: $name failed without an assertion of $harness" >&2
        return 1
    fi
    python3 tests/formal/survivor_trace.py "$work/$name/engine_0/trace.vcd" "$@" > "$work/$name.trace" || return 1
    # the first difference of a named pair, or else the signals' names and their last step
    if [[ " $* " == *" -- "* ]]; then
        tail -n 1 "$work/$name.trace" | sed "s/^/survivor_proof: $name: /"
    else
        sed -n '1p;$p' "$work/$name.trace" | sed "s/^/survivor_proof: $name: /"
    fi
}

failed=0
prepare s4_wave ctr_farrow tests/mutants/farrow_s1_a1_q_unreset.patch || failed=$((failed + 1))
prepare s4_loops ctr_farrow tests/mutants/farrow_s1_a1_q_unreset.patch || failed=$((failed + 1))
prepare s4_wave_stuck ctr_farrow tests/mutants/farrow_s1_a1_q_bit0_stuck.patch || failed=$((failed + 1))
prepare s4_loops_unqualified ctr_farrow tests/mutants/farrow_s1_a1_q_unreset.patch \
    tests/formal/survivor_loops_unqualified.patch || failed=$((failed + 1))
prepare s4_reach ctr_farrow tests/mutants/farrow_s1_a1_q_unreset.patch tests/formal/survivor_farrow_reach.patch ||
    failed=$((failed + 1))
prepare s23_metric ctr_acq tests/mutants/acq_word_bit27.patch || failed=$((failed + 1))
prepare s23_peak ctr_acq tests/mutants/acq_word_bit27.patch || failed=$((failed + 1))
prepare s23_metric_unclear ctr_acq tests/mutants/acq_word_bit27.patch tests/formal/survivor_metric_unclear.patch ||
    failed=$((failed + 1))
prepare s23_peak_bit0 ctr_acq tests/mutants/acq_word_bit0.patch tests/formal/survivor_peak_stimulus.patch ||
    failed=$((failed + 1))
[ "$failed" = 0 ] || { echo "survivor_proof: FAIL, a copy could not be prepared" >&2; exit 1; }

# the runs, the longest first, on at most $jobs cores at a time; each writes its own result file
runs=(
    "s23_peak $acq_sby peak PASS 0 1"
    "s4_wave $farrow_sby wave PASS 0 1"
    "s4_wave_stuck $farrow_sby wave FAIL 2 1"
    "s4_reach $farrow_sby wave FAIL 2 1"
    "s4_loops_unqualified $farrow_sby loops FAIL 2 1"
    "s23_peak_bit0 $acq_sby peak_bmc FAIL 2 1"
    "s23_metric $acq_sby metric PASS 0 2"
    "s4_loops $farrow_sby loops PASS 0 1"
    "s23_metric_unclear $acq_sby metric_bmc FAIL 2 1"
)
declare -A cores_of
for entry in "${runs[@]}"; do
    cores=${entry##* }
    [ "$cores" -le "$jobs" ] || cores=$jobs
    while true; do
        running=" $(jobs -rp | tr '\n' ' ') "
        used=0
        for pid in "${!cores_of[@]}"; do
            if [[ $running == *" $pid "* ]]; then
                used=$((used + cores_of[$pid]))
            else
                unset "cores_of[$pid]"
            fi
        done
        [ $((used + cores)) -gt "$jobs" ] || break
        wait -n || true
    done
    # shellcheck disable=SC2086
    run ${entry% *} &
    cores_of[$!]=$cores
done
wait || true
for entry in "${runs[@]}"; do
    name=${entry%% *}
    if [ ! -f "$work/$name.result" ]; then
        echo "survivor_proof: $name left no result" >&2
        failed=$((failed + 1))
        continue
    fi
    cat "$work/$name.result"
    [ "$(wc -l < "$work/$name.result")" = 1 ] || failed=$((failed + 1))
done

if grep -q ' FAIL ' "$work/s4_wave_stuck.result"; then
    must_fail s4_wave_stuck survivor_farrow.sv rst_free clk u_harness.u_in.s5_strobe u_harness.u_in.s6_ontime \
        u_harness.u_farrow_a.s1_a1_q u_harness.u_farrow_b.s1_a1_q 'u_harness.g_copy<0>.u_out.out_q' \
        'u_harness.g_copy<1>.u_out.out_q' 'u_harness.g_copy<0>.u_fd4.z4_i' 'u_harness.g_copy<1>.u_fd4.z4_i' \
        -- u_harness.u_farrow_a.s3_y_q u_harness.u_farrow_b.s3_y_q || failed=$((failed + 1))
fi
if grep -q ' FAIL ' "$work/s4_loops_unqualified.result"; then
    must_fail s4_loops_unqualified survivor_loops.sv rst_free clk u_harness.u_in.s6_ontime \
        'u_harness.g_copy<0>.u_acq.s7_acq' 'u_harness.g_copy<1>.u_acq.s7_acq' \
        -- 'u_harness.g_copy<0>.u_acq.z4_i' 'u_harness.g_copy<1>.u_acq.z4_i' || failed=$((failed + 1))
fi

if grep -q ' FAIL ' "$work/s23_metric_unclear.result"; then
    must_fail s23_metric_unclear survivor_metric.sv u_harness.track_ch u_harness.track_addr u_harness.cfg_km1 \
        u_harness.tracked u_harness.hit u_harness.word u_harness.word_after || failed=$((failed + 1))
fi
if grep -q ' FAIL ' "$work/s23_peak_bit0.result"; then
    must_fail s23_peak_bit0 survivor_peak.sv u_harness.cfg_km1 u_harness.s7_select \
        'u_harness.g_copy<0>.g_unit.u_acq.capture' 'u_harness.g_copy<0>.g_unit.u_acq.s7_acq' \
        'u_harness.g_copy<1>.g_unit.u_acq.s7_acq' \
        -- 'u_harness.g_copy<0>.g_unit.u_acq.s7_acq' 'u_harness.g_copy<1>.g_unit.u_acq.s7_acq' || failed=$((failed + 1))
fi

if grep -q ' FAIL ' "$work/s4_reach.result"; then
    must_fail s4_reach survivor_farrow.sv rst_free clk u_harness.u_farrow_a.s1_a1_q u_harness.u_farrow_b.s1_a1_q \
        u_harness.u_farrow_a.s2_p_q u_harness.u_farrow_b.s2_p_q \
        -- u_harness.u_farrow_a.s3_y_q u_harness.u_farrow_b.s3_y_q || failed=$((failed + 1))
fi

# survivor 23 at the ports: two probes side by side, two Verilator threads each
probe() {
    local name=$1 patch_file=$2 expected_code=$3 code
    tests/formal/survivor_scan_probe.sh "$work/$name" "$patch_file" > "$work/$name.log" 2>&1 && code=0 || code=$?
    {
        sed "s/^survivor_scan_probe: /survivor_proof: $name: /" "$work/$name.log" | grep "^survivor_proof"
        if [ "$code" != "$expected_code" ]; then
            echo "survivor_proof: $name ended with exit $code, expected $expected_code; see $work/$name.log"
        fi
    } > "$work/$name.result"
    [ "$code" = "$expected_code" ]
}
if [ "$jobs" -ge 4 ]; then
    probe s23_scan tests/mutants/acq_word_bit27.patch 0 &
    probe s23_scan_unchanged tests/mutants/farrow_s1_a1_q_unreset.patch 1 &
    wait || true
else
    probe s23_scan tests/mutants/acq_word_bit27.patch 0 || true
    probe s23_scan_unchanged tests/mutants/farrow_s1_a1_q_unreset.patch 1 || true
fi
for name in s23_scan s23_scan_unchanged; do
    cat "$work/$name.result"
    ! grep -q 'ended with exit' "$work/$name.result" || failed=$((failed + 1))
done
grep -q 'scan_en 1 in cycles .* differ' "$work/s23_scan.result" || failed=$((failed + 1))

if [ "$failed" != 0 ]; then
    echo "survivor_proof: FAIL, $failed runs or checks not as expected" >&2
    exit 1
fi
echo "survivor_proof: PASS, survivor 4 proved (tasks wave and loops); the stuck bit and the unqualified z4 fail with" \
    "counterexamples, and the mutant's difference reaches s3_y_q; survivor 23 proved in mode func (tasks metric and" \
    "peak), the bit-0 mutant and the CLEAR pass without writes fail with counterexamples; survivor 23 shows at the" \
    "ports with scan_en at 1"
