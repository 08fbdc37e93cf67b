# Slack summary and worst paths of a back-end stage, into $out_dir/timing.txt
set report $out_dir/timing.txt
set file [open $report w]
puts $file "$timing_note"
foreach {corner check} {slow max fast max slow min fast min} {
  set scene [sta::find_scene $corner]
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts $file [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $kind $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $file [format "cells %d, cell area %.1f um2 (taps, fill and macros aside)" $cells $cell_area]
close $file

sta::redirect_file_append_begin $report
puts "\nWorst 20 setup endpoints at SS"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nWorst 20 hold endpoints at FF"
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nWorst setup paths at SS"
report_checks -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "\nWorst hold path at FF"
report_checks -corner fast -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
puts "\nDesign rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec head -8 $report]
