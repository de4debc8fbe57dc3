#!/usr/bin/env bash
# runs the bench on the RTL with each planted fault: every run of the design file's list once without its part (the
# run as release 1.5 had it) and, where it has one, once with it; shows that each fault is caught by a part alone
# usage: tools/fault_runs.sh OUT PATCH...; run from the repository's root. The clean RTL must pass every run, and each
# patch must fail at least one run with its part and no run without it; exit 0 only then. DESIGN names the design
# file (default design.json). The bench is built by Verilator with the kit's SRAM model and the project's model of the
# clock-gate cell (tests/formal/sg13g2_slgcp_1.sv); its runs print the same verdict lines as the sign-off's bench.
set -euo pipefail
out=$1
shift
design=${DESIGN:-design.json}
threads=${THREADS:-4}
sram_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_cell=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' "$design")
sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
# one line per run: the run's plusargs, and the same without +part
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
summary=$out/summary.txt
: > "$summary"
status=0

# one run of a built copy: $1 its name, $2 its source folder, $3 the plusargs; fails unless the last verdict line is
# BENCH PASS and no BENCH FAIL came
bench_run() {
  local log
  log=$out/$1/run.$(echo "$3" | tr -d '+' | tr ' ' ',').log
  (cd "$2" && timeout 300 "$out/$1/obj/bench" +verilator+seed+1 $3 +period_ns="$period") > "$log" 2>&1 || true
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

# build and run one copy: $1 its name, $2 a patch or empty; prints the failing runs, without part first
run_copy() {
  local name=$1 patch_file=$2 src=$out/$1/source
  mkdir -p "$src"
  git archive HEAD rtl tb tests/cases tests/formal/sg13g2_slgcp_1.sv "$design" | tar -x -C "$src"
  if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$src" < "$patch_file"
  fi
  (cd "$src" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/$name/obj" --cc --main --exe --build -j "$threads" \
    --prefix Vbench --top-module ctr_tb -o bench --x-initial unique --x-assign unique \
    tests/formal/sg13g2_slgcp_1.sv "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_verilog/$sram_cell.v" $sources) > "$out/$name/build.log" 2>&1 \
    || { tail -20 "$out/$name/build.log"; echo "$name: the bench does not build" >> "$summary"; return 2; }
  local failed_old="" failed_new="" entry host
  for entry in "${runs[@]}"; do
    host=$(echo "$entry" | sed 's/ *+part=[^ ]*//')
    bench_run "$name" "$src" "$host" || failed_old="$failed_old [$host]"
    if [ "$entry" != "$host" ]; then
      bench_run "$name" "$src" "$entry" || failed_new="$failed_new [$entry]"
    fi
  done
  echo "$name: fails without parts:${failed_old:- none}; fails with its part:${failed_new:- none}" >> "$summary"
  if [ -z "$patch_file" ]; then
    [ -z "$failed_old$failed_new" ] || return 1
  else
    [ -z "$failed_old" ] && [ -n "$failed_new" ] || return 1
  fi
}

run_copy clean "" || status=1
for patch_file in "$@"; do
  run_copy "$(basename "$patch_file" .patch)" "$(realpath "$patch_file")" || status=1
done
cat "$summary"
exit $status
