#!/bin/bash
# usage: tests/scan/run.sh DESIGN.odb [STITCH_REPORT] [OUT_DIR]
set -uo pipefail

db=${1:?usage: tests/scan/run.sh DESIGN.odb [STITCH_REPORT] [OUT_DIR]}
report=${2:-}
out=${3:-build/checks/scan}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan: $1"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/cells.v "$out"/scan.vvp

# Chains from the database
chain_status=0
openroad -python -exit tests/scan/chains.py "$db" "$out" ${report:+--report "$report"} \
  2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee "$out"/chains.log | grep -E '^( *[0-9]| *chain|PASS|FAIL)'
grep -q '^PASS scan chains' "$out"/chains.log || chain_status=1
[ -s "$out"/netlist.v ] || fail "no netlist written from $db"

# Cell models
# Logic and flops come from the Liberty functions. Yosys leaves the clock
# gates out, so each ICG master gets a copy of the project's ICGx1 model, and
# physical-only cells get empty modules. The netlist stays hierarchical,
# which Icarus compiles far faster than a flat copy.
: > "$out"/icg.v
: > "$out"/physical.v
while read -r master; do
  case $master in
    ICG*) sed "s/ICGx1_ASAP7_75t_L/$master/" tests/models/ICGx1_ASAP7_75t_L.v >> "$out"/icg.v ;;
    TAPCELL*|FILLER*|DECAP*) echo "module $master; endmodule" >> "$out"/physical.v ;;
  esac
done < "$out"/masters.txt
libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)
{
  for lib in $libs; do echo "read_liberty -ignore_miss_func $lib"; done
  echo "write_verilog -noattr $out/cells.v"
} > "$out"/cells.ys
yosys -q -l "$out"/yosys.log "$out"/cells.ys > /dev/null 2>&1 || { tail -5 "$out"/yosys.log; fail "yosys could not write the cell models"; }

# Shift simulation
iverilog -g2012 -o "$out"/scan.vvp -s scan_tb tests/scan/scan_tb.sv "$out"/cells.v "$out"/icg.v "$out"/physical.v \
  tb/models/fakeregfile_128x64.sv "$out"/netlist.v > "$out"/iverilog.log 2>&1 \
  || { tail -5 "$out"/iverilog.log; fail "iverilog could not compile the netlist"; }
timeout 3600 vvp -n "$out"/scan.vvp $(cat "$out"/chains.args) > "$out"/sim.log 2>&1
sim_status=$?
grep -E '^(chain|PASS|FAIL)' "$out"/sim.log
[ $sim_status -eq 0 ] && grep -q '^PASS scan_tb' "$out"/sim.log || fail "shift simulation (exit $sim_status, $out/sim.log)"
[ $chain_status -eq 0 ] || fail "chain structure ($out/chains.log)"
echo "PASS scan: every chain shifts from scan_in to scan_out"
