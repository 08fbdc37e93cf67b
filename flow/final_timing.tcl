# Timing of the final block on extracted parasitics
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/$design.odb
read_spef -corner slow $out_dir/${design}_slow.spef
read_spef -corner fast $out_dir/${design}_fast.spef

# Functional mode
# The SDC is read after the parasitics, as sign-off reads it, because its
# port budgets count from the register that at_mean_arrival picks while the
# SDC is read.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set timing_note "final, functional mode: setup at SS, hold at FF, clocks propagated, extracted parasitics per corner"
source flow/timing_summary.tcl

# Hold at FF with scan_en free
sta::redirect_file_begin $out_dir/timing_shift.txt
unset_case_analysis [get_ports scan_en]
puts [format "hold WNS at FF with scan_en free %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
set_case_analysis 0 [get_ports scan_en]

# Shift mode, hold at FF
# With scan_en high the clock gates' conditional falling arc always holds,
# and OpenSTA then disables their unconditional rising arc. The registers
# behind them get no rising edge and go untimed, and the port budgets count
# from a register among the rest, so this reading is partial. The count
# below says how partial.
read_sdc constraints/shift.sdc
set shift_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
  set found 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    if {[string match "*clock prop*" [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  if {!$found} {
    incr unclocked
  }
}
puts [format "shift mode hold WNS at FF %.1f ps, %d of %d registers without a rising clock edge" \
  $shift_hold $unclocked [llength $registers]]
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
sta::redirect_file_end
puts [exec grep -E {WNS at FF} $out_dir/timing_shift.txt]
