# History SRAM clocks onto the register tree, ahead of the lane's flops
source flow/config.tcl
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

# Ungated tree buffers
# Only buffers reached from clk without passing a clock gate can feed the
# SRAMs, whose clocks must run free.
set sources {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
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

# One buffer per SRAM
# It drives rclk and wclk (25 fF each) and starts from the free tree buffer
# whose arrival, plus its own delay, lands the pins about 50 ps ahead of
# the lane's mean. Nearer sources win among those that fit.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set report {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set lane [lane_of $name]
  set times [dict get $sums $lane]
  set lane_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {$lane_mean - $macro_clock_lead - $macro_clock_buffer_delay}]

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
    set score [expr {abs($time - $target) + $macro_clock_ps_per_um * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $out $time $distance]
    }
  }
  if {$best eq ""} {
    error "no free tree buffer with a timed output for $name"
  }
  lassign $best source source_time distance

  regexp {bank\\?\[([0-9]+)} $name -> bank
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${lane}_$bank]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_${lane}_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$source getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm rclk] connect $net
  [$inst findITerm wclk] connect $net
  lappend report [list $name $lane $lane_mean [[$source getInst] getName] $source_time $distance]
}
global_connect

detailed_placement
check_placement -verbose
write_db $out_dir/2_macro_clock.odb

# Arrivals at FF
estimate_parasitics -placement
set file [open $out_dir/macro_clock.txt w]
puts $file [format "%-50s %-24s %8s %8s %8s %9s" macro source "src(ps)" "um" "pin(ps)" "lane(ps)"]
foreach item $report {
  lassign $item name lane lane_mean source source_time distance
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == rclk"]
  puts $file [format "%-50s %-24s %8.1f %8.1f %8.1f %9.1f" $name $source $source_time $distance [arrival $pin] $lane_mean]
}
close $file
puts [exec cat $out_dir/macro_clock.txt]
