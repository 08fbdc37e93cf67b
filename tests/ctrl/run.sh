#!/bin/sh
# Builds and runs the control testbench. With real_lane the lanes, clock gates
# and SRAM models of the design are used instead of the behavioural ones.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-stub}
if [ $# -gt 0 ]; then shift; fi
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/ctrl/$mode}
mkdir -p "$build"

if [ "$mode" = real_lane ]; then
  sources="$root/tests/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeregfile_128x64.sv
    $rtl/puc_tables_pkg.sv $rtl/puc_clock_gate.sv $rtl/puc_sram_2p_128x64.sv
    $rtl/puc_history.sv $rtl/puc_csa_tree.sv $rtl/puc_round_add.sv $rtl/puc_exp2.sv $rtl/puc_log2.sv $rtl/puc_lane.sv"
  plusargs="+real_lane +test=smoke"
else
  sources="$root/tests/ctrl/puc_clock_gate_stub.sv $root/tests/ctrl/puc_lane_stub.sv"
  plusargs=""
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module tb_ctrl -Mdir "$build/obj" \
  "$root/tests/ctrl/tb_ctrl_pkg.sv" $sources \
  "$rtl/puc_reset_sync.sv" "$rtl/puc_flow.sv" "$rtl/puc_in_port.sv" \
  "$rtl/puc_out_port.sv" "$rtl/quartzite_puc.sv" "$root/tests/ctrl/tb_ctrl.sv" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }
"$build/obj/Vtb_ctrl" $plusargs "$@"
