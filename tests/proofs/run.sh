#!/bin/bash
# usage: tests/proofs/run.sh [OUT_DIR]
set -uo pipefail

out=$(realpath -m "${1:-build/checks/proofs}")
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL proofs: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc z3 python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out"

# Every RTL file that the proof reads must be one that design.json lists.
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
for file in $(grep -o '^\.\./\.\./rtl/[^ ]*' "$here/token_room.sby" | sed 's#^\.\./\.\./##'); do
  echo "$listed" | grep -qx "$file" || fail "token_room.sby reads $file, which design.json does not list"
done

# task, expected status
run_task() {
  local task=$1 expected=$2 status
  (cd "$here" && timeout 3600 sby -f -d "$out/token_room_$task" token_room.sby "$task") > "$out/$task.log" 2>&1
  status=$(cat "$out/token_room_$task/status" 2>/dev/null | cut -d' ' -f1)
  [ -n "$status" ] || status="ERROR"
  if [ "$status" = "$expected" ] && [ "$status" = PASS ]; then
    echo "token_room $task: PASS as it must, no trace of $(grep -o "^$task: depth [0-9]*" "$here/token_room.sby" | cut -d' ' -f3) edges from the start breaks the claim"
  elif [ "$status" = "$expected" ]; then
    echo "token_room $task: FAIL as it must, $(grep -o 'failed assertion .*' "$out/$task.log" | sed 's/.* step /trace of /' | head -1) edges"
  else
    echo "FAIL token_room $task: $status, not $expected (see $out/$task.log)"
    bad=1
  fi
}

bad=0
run_task bmc PASS
run_task bad_flood FAIL
exit $bad
