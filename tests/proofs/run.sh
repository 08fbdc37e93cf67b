#!/bin/bash
# usage: tests/proofs/run.sh [OUT_DIR]
set -uo pipefail

out=$(realpath -m "${1:-build/checks/proofs}")
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL proofs: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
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

bad=0
run_task prove PASS
run_task reach PASS
run_task bad_flood FAIL claim
run_task bad_flood_prove FAIL
run_task bad_fill FAIL claim
exit $bad
