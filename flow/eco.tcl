# Timing ECO on the routed block
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(ROUTE_DB)
source flow/rc.tcl

# Extraction
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef -corner slow $out_dir/route.spef
read_spef -corner fast $out_dir/route.spef

# Constraints
# The SDC must come after the parasitics. Its port budgets count from the
# register whose clock arrival is nearest the mean (at_mean_arrival), and
# without wires the pick fell on a register clocked 5.6 ps later at FF than
# the one sign-off picks, so every port hold path read 5.6 ps too good.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extracted slack
# Setup is judged in functional mode and hold with scan_en free, as in
# the repair after the tree.
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
unset_case_analysis [get_ports scan_en]
set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set_case_analysis 0 [get_ports scan_en]
set slews [sta::max_slew_violation_count]
puts [format "before the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF with scan_en free (margin %.1f ps), %d slew violations" \
  $setup_worst $hold_worst $eco_hold_margin $slews]
if {$setup_worst >= 0 && $hold_worst >= $eco_hold_margin && $slews == 0} {
  puts "nothing to repair, the routed database passes through"
  file copy -force $::env(ROUTE_DB) $out_dir/$design.odb
  exit
}

set block [ord::get_db_block]

# Slew on the extracted wires
# Every signal wire is routed again below, and a net's far-end slew moves
# with its new wires. A 75-load net read 307 ps here in run 016, under the
# 320 ps limit, and 365 ps after the second route, with about the same wire
# capacitance (20.2 and 21.0 fF). So every net is repaired to 20% under the
# limit here, whether or not it fails now.
set slew_margin 20
repair_design -slew_margin $slew_margin
puts [format "slew violations after repair: %d" [sta::max_slew_violation_count]]

# Setup by sizing and swaps only
# Without the router's incremental state, a swap crashed in the router's
# database callback. With it, buffering moves stop on stale guides
# (RSZ-0074), so only sizing, Vt and pin swaps are used.
if {$setup_worst < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
}
unset_case_analysis [get_ports scan_en]
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use
set_case_analysis 0 [get_ports scan_en]
global_connect
assign_regions
detailed_placement
check_placement -verbose
if {$setup_worst < 0} {
  global_route -end_incremental
}

# Route again
# An incremental route of the touched nets (global_route -start_incremental,
# their wires destroyed, detailed_route) broke the connectivity of about
# 12,000 untouched nets on this block and then crashed. Every signal wire
# is taken off instead, and the block is routed again from a fresh global
# route, which costs about as much as the first detailed route.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/$design.odb
