# Timing of the final block on extracted parasitics
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $out_dir/${design}_slow.spef
read_spef -corner fast $out_dir/${design}_fast.spef

set timing_note "final, functional mode: setup at SS, hold at FF, clocks propagated, extracted parasitics per corner"
source flow/timing_summary.tcl

# Shift mode, hold at FF
sta::redirect_file_begin $out_dir/timing_shift.txt
read_sdc constraints/shift.sdc
puts [format "shift mode hold WNS at FF %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
sta::redirect_file_end
puts [exec head -1 $out_dir/timing_shift.txt]
