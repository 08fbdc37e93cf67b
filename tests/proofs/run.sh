#!/bin/bash
# usage: tests/proofs/run.sh [OUT_DIR] [--without-listed-miss]
# --without-listed-miss leaves out the token proof's prove task, whose
# induction does not close (README, Results), and says so; CI runs that way,
# and the sign-off's own checks run every task.
set -uo pipefail

out=$(realpath -m "${1:-build/checks/proofs}")
listed_miss=run
if [ $# -ge 2 ]; then
  [ "$2" = --without-listed-miss ] || { echo "FAIL proofs: unknown option $2"; exit 1; }
  listed_miss=skip
fi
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
for proof in token_room lane_equiv; do
  for file in $(grep -o '^\.\./\.\./rtl/[^ ]*' "$here/$proof.sby" | sed 's#^\.\./\.\./##'); do
    echo "$listed" | grep -qx "$file" || fail "$proof.sby reads $file, which design.json does not list"
  done
done

claim_line=$(grep -n "assert (dut.token_count != 5'(CLAIM_TOKENS));" "$here/token_room.sv" | cut -d: -f1)
[ -n "$claim_line" ] || fail "no claim in token_room.sv"

# proof, task, expected status, what the failure must be (claim or any)
run_task() {
  local proof=$1 task=$2 expected=$3 failure=${4:-any} status start failed
  start=$(date +%s)
  (cd "$here" && timeout 3600 sby -f -d "$out/${proof}_$task" $proof.sby "$task") > "$out/${proof}_$task.log" 2>&1
  status=$(cat "$out/${proof}_$task/status" 2>/dev/null | cut -d' ' -f1)
  [ -n "$status" ] || status="ERROR"
  failed=$(grep -o "failed assertion .* at $proof.sv:[0-9]*.* step [0-9]*" "$out/${proof}_$task.log" | head -1)
  if [ "$status" = FAIL ] && [ "$failure" = claim ] && ! echo "$failed" | grep -q "$proof.sv:$claim_line\."; then
    echo "FAIL $proof $task: failed, but not on the claim at line $claim_line ($failed)"
    bad=1
  elif [ "$status" = "$expected" ] && [ "$task" = prove ]; then
    echo "$proof $task: PASS as it must, every assertion holds by k-induction of length $(grep -o '^prove: depth [0-9]*' "$here/$proof.sby" | cut -d' ' -f3) ($(( $(date +%s) - start )) s)"
  elif [ "$status" = "$expected" ] && [ "$status" = PASS ]; then
    echo "$proof $task: PASS as it must, every cover reached ($(( $(date +%s) - start )) s)"
  elif [ "$status" = "$expected" ]; then
    echo "$proof $task: FAIL as it must, $(echo "$failed" | sed "s/.*$proof.sv:\([0-9]*\).* step \([0-9]*\)/line \1 at step \2/") ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL $proof $task: $status, not $expected (see $out/${proof}_$task.log)"
    bad=1
  fi
}

# The lane stub against the lane RTL, by random simulation as well
check_lane_stub() {
  local dir="$out/lane_stub" start
  start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -j 1 +define+LANE_STUB_NAME=puc_lane_stub --top-module lane_stub_tb \
    -Mdir "$dir/obj" -o "$dir/lane_stub_tb" \
    rtl/puc_tables_pkg.sv rtl/puc_clock_gate.sv rtl/puc_sram_2p_128x64.sv rtl/puc_history.sv rtl/puc_csa_tree.sv \
    rtl/puc_round_add.sv rtl/puc_exp2.sv rtl/puc_log2.sv rtl/puc_lane.sv tb/models/fakeregfile_128x64.sv \
    tests/models/ICGx1_ASAP7_75t_L.v "$here/puc_lane_stub.sv" "$here/lane_stub_tb.sv" > "$dir/build.log" 2>&1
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
if [ $listed_miss = run ]; then
  run_task token_room prove PASS
else
  echo "NOT RUN token_room prove: a listed miss, its induction does not close with the 12-entry bypass queue (tests/proofs/README.rst, Results; signoff/pending)"
fi
run_task token_room reach PASS
run_task token_room bad_flood FAIL claim
run_task token_room bad_flood_prove FAIL
run_task token_room bad_fill FAIL claim
run_task lane_equiv prove PASS
run_task lane_equiv bad_stub FAIL
check_lane_stub
exit $bad
