#!/usr/bin/env bash
# runs the memory test's bench parts on the RTL with planted faults: each row of a case table names a copy's patches,
# a run (+test=HOST +part=PART) and its expected verdict (pass or fail); prints each outcome
# usage: tools/mem_fault_runs.sh OUT [TABLE]; run from the repository's root. TABLE defaults to
# tests/faults/mem_faults.txt for design.json and tests/faults/mem_pair_faults.txt for designs/ctr_pair.json (DESIGN
# names the design file). A row: NAME PATCHES RUN EXPECT, PATCHES a comma list or '-', RUN with ',' for spaces.
# Exit 0 only when every row ends as expected. The bench is built as tools/fault_runs.sh builds it.
set -euo pipefail
out=$1
design=${DESIGN:-design.json}
case "$design" in
  design.json) table=${2:-tests/faults/mem_faults.txt} ;;
  *) table=${2:-tests/faults/mem_pair_faults.txt} ;;
esac
threads=${THREADS:-4}
sram_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_cell=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' "$design")
sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
[ -f "$table" ] || { echo "no case table $table"; exit 2; }

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
summary=$out/summary.txt
: > "$summary"
status=0

# build one copy: $1 the patch list (comma separated, or -); prints the copy's folder, fails if it does not build
build_copy() {
  local patches=$1 name src p
  name=$(echo "$patches" | tr ',' '+' | sed 's/tests\/faults\///g; s/\.patch//g; s/^-$/clean/')
  src=$out/$name/source
  if [ -x "$out/$name/obj/bench" ]; then
    echo "$out/$name"
    return 0
  fi
  mkdir -p "$src"
  git archive HEAD rtl tb tests/cases tests/formal/sg13g2_slgcp_1.sv "$design" | tar -x -C "$src"
  if [ "$patches" != "-" ]; then
    for p in ${patches//,/ }; do
      patch -s -p1 -d "$src" < "$p" || { echo "$name: $p does not apply" >&2; return 1; }
    done
  fi
  (cd "$src" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/$name/obj" --cc --main --exe --build -j "$threads" \
    --prefix Vbench --top-module ctr_tb -o bench --x-initial unique --x-assign unique \
    tests/formal/sg13g2_slgcp_1.sv "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_verilog/$sram_cell.v" $sources) > "$out/$name/build.log" 2>&1 \
    || { tail -20 "$out/$name/build.log" >&2; echo "$name: the bench does not build" >&2; return 1; }
  echo "$out/$name"
}

while read -r name patches run expect; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ "$expect" != pass ] && [ "$expect" != fail ]; then
    echo "$name: bad expected verdict '$expect'" | tee -a "$summary"
    status=1
    continue
  fi
  if ! copy=$(build_copy "$patches"); then
    echo "$name: no bench (patches $patches): FAIL" | tee -a "$summary"
    status=1
    continue
  fi
  args=${run//,/ }
  log=$out/$name.log
  (cd "$copy/source" && timeout 300 "$copy/obj/bench" +verilator+seed+1 $args +period_ns="$period") > "$log" 2>&1 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$expect" ]; then
    verdict=ok
  else
    verdict=UNEXPECTED
    status=1
  fi
  echo "$name: patches $patches, run $args: $got, expected $expect: $verdict" | tee -a "$summary"
done < "$table"
exit $status
