#!/bin/bash
# usage: tests/proofs/run.sh [OUT_DIR]
set -uo pipefail

out=$(realpath -m "${1:-build/checks/proofs}")
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL proofs: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 python3 verilator; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out"

# Every RTL file that the proof reads must be one that design.json lists.
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
for file in $(grep -o '^\.\./\.\./rtl/[^ ]*' "$here/token_room.sby" | sed 's#^\.\./\.\./##'); do
  echo "$listed" | grep -qx "$file" || fail "token_room.sby reads $file, which design.json does not list"
done

claim_line=$(grep -n "assert (dut.token_count != 5'(CLAIM_TOKENS));" "$here/token_room.sv" | cut -d: -f1)
[ -n "$claim_line" ] || fail "no claim in token_room.sv"

# task, expected status, what the failure must be (claim or any)
run_task() {
  local task=$1 expected=$2 failure=${3:-any} status start failed
  start=$(date +%s)
  (cd "$here" && timeout 3600 sby -f -d "$out/token_room_$task" token_room.sby "$task") > "$out/$task.log" 2>&1
  status=$(cat "$out/token_room_$task/status" 2>/dev/null | cut -d' ' -f1)
  [ -n "$status" ] || status="ERROR"
  failed=$(grep -o 'failed assertion .* at token_room.sv:[0-9]*.* step [0-9]*' "$out/$task.log" | head -1)
  if [ "$status" = FAIL ] && [ "$failure" = claim ] && ! echo "$failed" | grep -q "token_room.sv:$claim_line\."; then
    echo "FAIL token_room $task: failed, but not on the claim at line $claim_line ($failed)"
    bad=1
  elif [ "$status" = "$expected" ] && [ "$task" = prove ]; then
    echo "token_room $task: PASS as it must, the claim and its invariants hold by k-induction of length $(grep -o '^prove: depth [0-9]*' "$here/token_room.sby" | cut -d' ' -f3) ($(( $(date +%s) - start )) s)"
  elif [ "$status" = "$expected" ] && [ "$status" = PASS ]; then
    echo "token_room $task: PASS as it must, every cover reached ($(( $(date +%s) - start )) s)"
  elif [ "$status" = "$expected" ]; then
    echo "token_room $task: FAIL as it must, $(echo "$failed" | sed 's/.*token_room.sv:\([0-9]*\).* step \([0-9]*\)/line \1 at step \2/') ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL token_room $task: $status, not $expected (see $out/$task.log)"
    bad=1
  fi
}

# The lane stub against the lane RTL, by random simulation. The stub is renamed so that
# both can be built into one testbench.
check_lane_stub() {
  local dir="$out/lane_stub" start
  start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  sed 's/^module puc_lane (/module puc_lane_stub (/' "$here/puc_lane_stub.sv" > "$dir/puc_lane_stub.sv"
  verilator --binary --timing -Wno-fatal -j 1 --top-module lane_stub_tb -Mdir "$dir/obj" -o "$dir/lane_stub_tb" \
    rtl/puc_tables_pkg.sv rtl/puc_clock_gate.sv rtl/puc_sram_2p_128x64.sv rtl/puc_history.sv rtl/puc_csa_tree.sv \
    rtl/puc_round_add.sv rtl/puc_exp2.sv rtl/puc_log2.sv rtl/puc_lane.sv tb/models/fakeregfile_128x64.sv \
    tests/models/ICGx1_ASAP7_75t_L.v "$dir/puc_lane_stub.sv" "$here/lane_stub_tb.sv" > "$dir/build.log" 2>&1
  if [ ! -x "$dir/lane_stub_tb" ]; then
    echo "FAIL lane_stub_tb: the build failed (see $dir/build.log)"
    bad=1
    return
  fi
  "$dir/lane_stub_tb" +seed=1 > "$dir/run.log" 2>&1
  if grep -q '^lane_stub_tb PASS' "$dir/run.log"; then
    echo "lane_stub_tb: PASS as it must, $(grep -o 'PASS: .*' "$dir/run.log" | cut -c7-) ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL lane_stub_tb: no PASS line (see $dir/run.log)"
    bad=1
  fi
  "$dir/lane_stub_tb" +seed=1 +break=1000 > "$dir/break.log" 2>&1
  if grep -q '^lane_stub_tb FAIL' "$dir/break.log"; then
    echo "lane_stub_tb +break=1000: FAIL as it must, $(grep -o 'FAIL: .*' "$dir/break.log" | cut -c7-)"
  else
    echo "FAIL lane_stub_tb +break=1000: no FAIL line (see $dir/break.log)"
    bad=1
  fi
}

bad=0
run_task prove PASS
run_task reach PASS
run_task bad_flood FAIL claim
run_task bad_flood_prove FAIL
run_task bad_fill FAIL claim
check_lane_stub
exit $bad
