# Timing ECO on the routed block
source flow/load.tcl
source flow/backend.tcl
source flow/regions.tcl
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
proc extracted_slack {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold [sta::max_slew_violation_count]]
}

lassign [extracted_slack] setup_worst hold_worst slews
puts [format "before the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF with scan_en free, %d slew violations" \
  $setup_worst $hold_worst $slews]

# Pass-through
# A block that reads at least eco_hold_pass here is left as routed. This
# reading is sign-off's: on run 019's ECO database it gave the same setup
# at SS (13.5 ps) and hold at FF (3.1 ps in both modes). With scan_en free
# it is no better than either mode, and the pass level keeps 1 ps over the
# 7 ps of hold that the final block must have at FF.
if {$setup_worst >= 0 && $hold_worst >= $eco_hold_pass && $slews == 0} {
  puts [format "nothing to repair at a pass level of %.1f ps, the routed database passes through" $eco_hold_pass]
  file copy -force $::env(ROUTE_DB) $out_dir/$design.odb
  exit
}

set block [ord::get_db_block]

# Placement and connectivity before repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return "[$wire length] [$wire count]"
}

foreach inst [$block getInsts] {
  set placement([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
  set wire_before([$net getName]) [wire_shape $net]
}

global_route -start_incremental

# Slew
# Only the nets that the ECO touches are routed again, and repair keeps
# 10% under the limit on them, as at global route.
set slew_margin 10
repair_design -slew_margin $slew_margin
puts [format "slew violations after repair: %d" [sta::max_slew_violation_count]]

# Setup by sizing and swaps only
# Buffering moves stopped on stale guides (RSZ-0074) on this block.
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
}

# Hold
unset_case_analysis [get_ports scan_en]
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize new cells only
# Every cell that kept its master is locked, so the new buffers fit around
# it and its wires stay valid. A resized cell may move, and its nets are
# then routed again below.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists placement($name)]} continue
  if {[lindex $placement($name) 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
assign_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placement($name)] && $placement($name) eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}

proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $block [dict keys $touched]
puts [format "%d nets touched by the ECO" [dict size $touched]]
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Detailed route of the touched nets
# The router can stop with DRT-1231 on the pin of a net that was not
# touched, whose access points the new cells took. That net's wires are
# taken off too and the route is run again, up to three times.
proc blocked_nets {block message} {
  set names {}
  foreach {match inst_name term_name} [regexp -all -inline {([^\s()]+)/([^\s()/]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend names [[$iterm getNet] getName]
  }
  return [lsort -unique $names]
}

set routed $touched
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]} break
  if {$attempt == 3 || ![string match "*DRT-1231*" $message]} {
    error "detailed route failed: $message"
  }
  set blocked [blocked_nets $block $message]
  if {[llength $blocked] == 0} {
    error "DRT-1231 names no net of this block: $message"
  }
  puts "DRT-1231 on [join $blocked {, }]: their wires are taken off and the route runs again"
  destroy_wires $block $blocked
  foreach name $blocked {
    dict set routed $name 1
  }
}

# Wires kept
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![info exists wire_before($name)] || [dict exists $routed $name]} continue
  if {$wire_before($name) ne [wire_shape $net]} {
    incr rewired
  }
}
puts [format "%d nets routed by the ECO, %d other nets with changed wires" [dict size $routed] $rewired]

check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/$design.odb

# Extracted slack after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner slow $out_dir/eco.spef
read_spef -corner fast $out_dir/eco.spef
lassign [extracted_slack] setup_worst hold_worst slews
puts [format "after the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF with scan_en free, %d slew violations" \
  $setup_worst $hold_worst $slews]
