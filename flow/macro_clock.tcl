# History SRAM clocks onto the register tree, ahead of the lane's flops
source flow/config.tcl
source flow/regions.tcl
source flow/backend.tcl
set_thread_count $thread_count
suppress_message STA 1111
suppress_message STA 1212
set out_dir $::env(OUT_DIR)

# The branch is chosen at FF alone, so only the fast views are loaded.
foreach lib [list {*}$fast_libs $macro_lib] {
  read_liberty $lib
}
read_db $out_dir/1_tree.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lane_of {name} {
  if {[regexp {lane\\?\[([0-9]+)\\?\]} $name -> lane]} { return $lane }
  return ""
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Lane register arrival at FF
set sums {}
foreach pin [sta::all_registers -clock_pins] {
  set lane [lane_of [get_full_name $pin]]
  if {$lane eq ""} continue
  set time [arrival $pin]
  if {![string is double -strict $time]} continue
  dict set sums $lane [list {*}[expr {[dict exists $sums $lane] ? [dict get $sums $lane] : {}}] $time]
}

# Tree buffers ahead of the local drivers
# Only buffers of the tree itself can feed the SRAMs, whose clocks must run
# free. The local drivers (BUFx5 and the gate clones) come too late.
set sources {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match clock_free_buffer_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
        lappend sources $out
      }
    }
  }
}
if {![llength $sources]} {
  error "no buffer on the free clock tree"
}

# Two buffers per SRAM
# A tap buffer beside the tree buffer drives the long wire, so the trunk
# only sees its input pin. Hung on the trunk directly, that wire cost every
# flop 25 ps of insertion. A BUFx4 beside the SRAM drives rclk and wclk
# (25 fF each). The branch took 50 ps plus 0.43 ps/um of distance at FF on
# the four-lane block, and the source is the tree buffer that lands the
# pins nearest 50 ps ahead of the lane's mean by that estimate. The tap's
# size then trims the lead, since the tree's levels are about 23 ps apart
# at FF.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set tap_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set branch_delay 50.0
set branch_ps_per_um 0.43
set tap_trim 5.0
set report {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set lane [lane_of $name]
  set times [dict get $sums $lane]
  set lane_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {$lane_mean - $macro_clock_lead - $tap_trim}]

  set pin_box [[$inst findITerm rclk] getBBox]
  set box [$inst getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set x [expr {($side > 0 ? [$box xMax] : [$box xMin]) + $side * 3.0 * $dbu}]
  set y [$pin_box yMin]

  set best ""
  set best_score 1e9
  foreach out $sources {
    set pin [get_pins -quiet [[$out getInst] getName]/[[$out getMTerm] getName]]
    if {$pin eq ""} continue
    set time [arrival $pin]
    if {![string is double -strict $time]} continue
    lassign [$out getAvgXY] found source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    set estimate [expr {$time + $branch_delay + $branch_ps_per_um * $distance}]
    set score [expr {abs($estimate - $target) + 0.05 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $out $time $distance $source_x $source_y]
    }
  }
  if {$best eq ""} {
    error "no free tree buffer with a timed output for $name"
  }
  lassign $best source source_time distance source_x source_y

  regexp {bank\\?\[([0-9]+)} $name -> bank
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_masters end]] sram_clock_tap_${lane}_$bank]
  $tap setLocation $source_x $source_y
  $tap setPlacementStatus PLACED
  # A net named like a cell stops Yosys from reading the netlist.
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_${lane}_$bank]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [$source getNet]
  [$tap findITerm Y] connect $tap_net

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${lane}_$bank]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_${lane}_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm rclk] connect $net
  [$inst findITerm wclk] connect $net
  lappend report [list $name $lane $lane_mean [[$source getInst] getName] $source_time $distance $tap]
}
global_connect

assign_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tap sizes
# The SRAMs at the ends of the row are 130 to 160 um from the root buffer,
# and even the fastest tap lands them later than the lead.
set lines {}
foreach item $report {
  lassign $item name lane lane_mean source source_time distance tap
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == rclk"]
  set target [expr {$lane_mean - $macro_clock_lead}]
  set best ""
  foreach master $tap_masters {
    $tap swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([arrival $pin] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend lines [list {*}$item [lindex $best 0]]
}
set report $lines

assign_regions
detailed_placement
check_placement -verbose
write_db $out_dir/2_macro_clock.odb

# Arrivals at FF
estimate_parasitics -placement
set file [open $out_dir/macro_clock.txt w]
puts $file [format "%-50s %-14s %8s %8s %-20s %8s %9s %6s" macro source "src(ps)" "um" tap "pin(ps)" "lane(ps)" lead]
foreach item $report {
  lassign $item name lane lane_mean source source_time distance tap tap_master
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == rclk"]
  set time [arrival $pin]
  puts $file [format "%-50s %-14s %8.1f %8.1f %-20s %8.1f %9.1f %6.1f" $name $source $source_time $distance \
    $tap_master $time $lane_mean [expr {$lane_mean - $time}]]
}
close $file
puts [exec cat $out_dir/macro_clock.txt]
