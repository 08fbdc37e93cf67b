#!/bin/bash
# usage: scripts/bench_hold.sh OUT_DIR
# Every bench run of design.json with an SRAM model whose read port holds its
# data while ren_in is low, beside the sign-off's runs with the model that
# does not hold.
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: scripts/bench_hold.sh OUT_DIR"; echo "FAIL bench_hold"; exit 1; }
out=$(realpath -m "$1")
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}

fail() {
  echo "FAIL bench_hold: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not on PATH"
mkdir -p "$out"
rtl=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
period=$("$python" -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "cannot read the clock period from design.json"
mapfile -t runs < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"

# bench as the sign-off builds it, with the holding model
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
  --x-initial unique --x-assign unique --top-module quartzite_puc_tb -Itb --Mdir "$out/bench" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeregfile_128x64_hold.sv $rtl tb/quartzite_puc_tb.sv \
  > "$out/build.log" 2>&1 || fail "the bench does not build, see $out/build.log"

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$out/bench/Vquartzite_puc_tb" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run (exit $code, see $log)"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS bench_hold: ${#runs[@]} runs" || echo "FAIL bench_hold"
exit $status
