#!/bin/bash
# usage: scripts/flag_mutants.sh OUT_DIR
# Mutants of the rejection flag line of rtl/puc_in_port.sv against the
# bench's configuration run and the control testbench.
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: scripts/flag_mutants.sh OUT_DIR"; echo "FAIL flag_mutants"; exit 1; }
out=$(realpath -m "$1")
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
line='  assign bypass_beat = {head[129:128], !config_ok, head[126:0]};'

fail() {
  echo "FAIL flag_mutants: $1"
  exit 1
}

for tool in "$python" verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ "$(grep -cxF "$line" rtl/puc_in_port.sv)" = 1 ] || fail "the flag line is not once in rtl/puc_in_port.sv"

# RTL list, clock period and the bench's configuration run from design.json
read_design() {
  "$python" - "$1" <<'PYTHON'
import json, sys
design = json.load(open("design.json"))
if sys.argv[1] == "files":
    print(" ".join(design["files"]))
elif sys.argv[1] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=config"]
    if len(runs) != 1:
        sys.exit("design.json has %d configuration runs" % len(runs))
    print(runs[0])
PYTHON
}
rtl=$(read_design files) || fail "cannot read the RTL list from design.json"
period=$(read_design period) || fail "cannot read the clock period from design.json"
config_run=$(read_design run) || fail "cannot find the bench's configuration run in design.json"

# name and flag expression; the first is the line as it stands
mutants=(
  "unmutated|!config_ok"
  "no_negation|config_ok"
  "host_bit|head[127]"
  "constant_0|1'b0"
  "constant_1|1'b1"
  "ignores_d|config_n == 16'd0"
  "ignores_n|config_d == 7'd0 || config_d > 7'd64"
  "accepts_d_65|config_n == 16'd0 || config_d == 7'd0 || config_d > 7'd65"
  "rejects_d_64|config_n == 16'd0 || config_d == 7'd0 || config_d >= 7'd64"
  "rejects_n_1|config_n <= 16'd1 || config_d == 7'd0 || config_d > 7'd64"
)

# one run; prints pass, or fail with the first failing line
run_one() {
  local log=$1
  shift
  timeout 600 "$@" > "$log" 2>&1
  local status=$?
  # Verilator's own closing lines start with "- "
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" -o "$last" = "PASS" ] && ! grep -qE 'FAIL|ERROR|%Error' "$log"; then
    echo pass
  else
    echo "fail: $(grep -m1 -E 'BENCH FAIL|^ERROR' "$log" || grep -m1 -E 'FAIL|%Error' "$log" || echo "exit $status, $(tail -1 "$log")")"
  fi
}

status=0
caught=0
total=0
mkdir -p "$out"
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  flag=${entry#*|}
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # mutant of a copy; the tracked RTL is only read
  for file in $rtl; do
    cp "$file" "$folder/rtl/" || fail "cannot copy $file"
  done
  FLAG="$flag" LINE="$line" "$python" - "$folder/rtl/puc_in_port.sv" <<'PYTHON' || fail "cannot write mutant $name"
import os, sys
path = sys.argv[1]
text = open(path).read()
line = os.environ["LINE"]
assert text.count(line) == 1
if os.environ["FLAG"] != "!config_ok":
    text = text.replace(line, line.replace("!config_ok", "(" + os.environ["FLAG"] + ")"))
open(path, "w").write(text)
PYTHON
  mutant_rtl=$(for file in $rtl; do echo "$folder/rtl/${file##*/}"; done)
  grep -F 'assign bypass_beat' "$folder/rtl/puc_in_port.sv" | sed "s/^ */$name: /"

  # bench as the sign-off builds it
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
    --x-initial unique --x-assign unique --top-module quartzite_puc_tb -Itb --Mdir "$folder/bench" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tests/models/ICGx1_ASAP7_75t_L.v tb/models/fakeregfile_128x64.sv $mutant_rtl tb/quartzite_puc_tb.sv \
    > "$folder/bench.log" 2>&1 || fail "$name: the bench does not build, see $folder/bench.log"
  bench_run=$(run_one "$folder/config.log" "$folder/bench/Vquartzite_puc_tb" +verilator+seed+1 $config_run +period_ns=$period)
  control_run=$(run_one "$folder/control.log" env RTL_DIR="$folder/rtl" BUILD_DIR="$folder/ctrl" tests/ctrl/run.sh)
  echo "  $config_run: $bench_run"
  echo "  control: $control_run"

  if [ "$name" = unmutated ]; then
    if [ "$bench_run $control_run" != "pass pass" ]; then
      echo "FAIL flag_mutants: the unmutated RTL does not pass"
      status=1
    fi
    continue
  fi
  total=$((total + 1))
  if [ "$bench_run $control_run" = "pass pass" ]; then
    echo "  SURVIVED"
    status=1
  else
    caught=$((caught + 1))
    echo "  caught"
  fi
done

echo "flag_mutants: $caught of $total mutants caught"
[ $status -eq 0 ] && echo "PASS flag_mutants" || echo "FAIL flag_mutants"
exit $status
