# Setup and hold summary, worst paths and the slack of each pipeline stage
set report $out_dir/timing.txt
set file [open $report w]
puts $file "corner slow: setup; corner fast: hold (ideal clocks, derates and uncertainty in)"
puts $file [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $file [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $file [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $file [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]

# Size after repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $file [format "cells %d, cell area %.1f um2 (taps and macros aside)" $cells $cell_area]

# Worst slack by stage, from the register names
puts $file "\nstage    D pins  worst setup slack (ps)"
set counts {}
set worst {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"] {
  if {![regexp {(?:^|[./])((?:loop|entry|out)[0-9]+)_} [get_full_name $pin] -> stage]} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  dict incr counts $stage
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
  }
}
if {![dict size $worst]} {
  error "no register carries a loopN_, entryN_ or outN_ stage name"
}
foreach stage [lsort -dictionary [dict keys $worst]] {
  puts $file [format "%-8s %6d  %8.1f" $stage [dict get $counts $stage] [dict get $worst $stage]]
}
close $file

sta::redirect_file_append_begin $report
puts "\nWorst 20 setup endpoints at SS"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nWorst hold endpoints at FF"
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nWorst setup paths at SS"
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts [exec head -60 $report]
