# Global route and repair on its parasitics
source flow/load.tcl
source flow/backend.tcl
source flow/regions.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

# Layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on global-route parasitics
# scan_en is freed for hold repair only, as after the tree. Slew repair keeps
# a margin under the limit, because repair judges the slow corner, while
# sign-off read up to 5% more at the fast corner on one repair buffer's long
# net (331 against 316 ps in run 012), and routing adds more on long nets.
set slew_margin $route_slew_margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin -verbose
unset_case_analysis [get_ports scan_en]
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $route_hold_margin -verbose
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use
set_case_analysis 0 [get_ports scan_en]

# Setup once more
# The hold buffers took 37 ps of setup on run 006 (+6.9 to -30.6 ps at
# global route), which left the routed block 1 ps short and sent setup
# repair into the ECO.
repair_timing -setup -setup_margin $route_setup_margin -verbose
global_connect
assign_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# Setup, slew and hold on the routes of the repaired nets
# Rerouting the repaired nets changed their estimate: on the first
# three-lane block the output FIFO's write enables went from +5.3 ps at the
# end of repair to -46.5 ps here, on a BUFx24 with 88 loads whose wire had
# grown. Up to three more rounds repair on the new routes. They keep every
# buffer, because removing them is how that BUFx24 came to 88 loads, and a
# round of repair_design takes the slew of such a net back under the limit
# (414 ps against 320 at sign-off).
# Hold is repaired last in each round and judged only after the last
# reroute. On run 019 the setup rounds took hold at FF from the margin of
# 10 ps to 4.5 ps, and the detailed route started from there.
set rounds 3
for {set round 0} {1} {incr round} {
  estimate_parasitics -global_routing
  set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set slews [sta::max_slew_violation_count]
  unset_case_analysis [get_ports scan_en]
  set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "after rerouting the repaired nets: setup WNS %.1f ps at SS, %d slew violations, hold WNS %.1f ps at FF with scan_en free" \
    $setup_worst $slews $hold_worst]
  if {$setup_worst >= $route_setup_margin && $slews == 0 && $hold_worst >= $route_hold_margin} break
  if {$round == $rounds} {
    puts "repair at global route ends short after $rounds rounds"
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  if {$setup_worst < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal -verbose
  }
  unset_case_analysis [get_ports scan_en]
  set_dont_use {*_ASAP7_75t_SL}
  repair_timing -hold -hold_margin $route_hold_margin -verbose
  unset_dont_use {*_ASAP7_75t_SL}
  set_dont_use $dont_use
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  assign_regions
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_$round.rpt
}

write_db $out_dir/1_global.odb

estimate_parasitics -global_routing
set timing_note "global route: setup at SS, hold at FF, clocks propagated, global-route parasitics"
source flow/timing_summary.tcl
