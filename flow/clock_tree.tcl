# Clock tree from the south clk pin
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(PLACE_DB)
read_sdc constraints/func.sdc
source flow/rc.tcl

# SRAM clock pins off the tree
# The tree builder puts every macro on a macro tree of its own, clocked well
# ahead of the flops. The pins are taken off here and hung on the register
# tree by macro_clock.tcl once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $term disconnect
  }
}

repair_clock_inverters

# Local clock drivers
# Each clock gate's flops are spread over its whole lane, and the tree
# builder gives every gated net a tree of its own under its gate, balanced
# against the free flops by mean arrival only. Instead, every gate is
# cloned once per compact group of its flops, and the free flops get a
# buffer per group, all placed at their group's centroid. The tree is then
# built to these drivers alone, so that every flop sits one driver below a
# leaf of one tree. BUFx5 matches the delay of ICGx4 within 2 ps at SS and
# FF over the loads of a group. Groups of 16 flops gave up to 69 ps of clock
# slew at SS, so a group has at most 12.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set free_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set group_fanout 12
set group_span [expr {30 * $dbu}]
set group_minimum 4

proc split_group {sinks} {
  global group_fanout group_span
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $group_fanout && $width + $height <= $group_span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_group [lrange $sorted $half end]]]
}

# A driver with one to three flops is 10 to 17 ps faster than one with
# sixteen, and a weaker driver does not slow it down enough. Such groups
# join their nearest neighbour of the same branch, within twice the span.
proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count)}]]
}

proc merge_small_groups {groups} {
  global group_fanout group_span group_minimum
  set skipped {}
  while 1 {
    set small -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] < $group_minimum && $index ni $skipped} {
        set small $index
        break
      }
    }
    if {$small < 0} {
      return $groups
    }
    set group [lindex $groups $small]
    lassign [centroid $group] x y
    set nearest -1
    set nearest_distance 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $small} continue
      set other [lindex $groups $index]
      if {[llength $other] + [llength $group] > $group_fanout} continue
      if {[span_of [concat $group $other]] > 2 * $group_span} continue
      lassign [centroid $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest < 0} {
      lappend skipped $small
      continue
    }
    set merged [concat [lindex $groups $nearest] $group]
    set groups [lreplace $groups $nearest $nearest $merged]
    set groups [lreplace $groups $small $small]
    set skipped {}
  }
}

proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[[$term getMTerm] getSigType] ne "CLOCK"} {
      error "[[$term getInst] getName]/[[$term getMTerm] getName] on [$net getName] is no register clock pin"
    }
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }
  return $sinks
}

proc place_at_centroid {inst group} {
  set count [llength $group]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend gates [$term getInst]
  }
}
set report [open $out_dir/clock_drivers.txt w]
puts $report [format "%-40s %6s %7s %8s %8s" branch flops drivers "mean" "largest"]
set driver_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [merge_small_groups [split_group [clock_sinks $gated_net]]]
  set gate_name [$gate getName]
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $gate
      set net $gated_net
    } else {
      set driver [odb::dbInst_create $block $gate_master ${gate_name}_clone_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
    }
    place_at_centroid $driver $group
    incr index
  }
  set sizes [lmap group $groups {llength $group}]
  puts $report [format "%-40s %6d %7d %8.1f %8d" $gate_name [tcl::mathop::+ {*}$sizes] [llength $groups] \
    [expr {[tcl::mathop::+ {*}$sizes] / double([llength $groups])}] [tcl::mathfunc::max {*}$sizes]]
  incr driver_count [llength $groups]
}

set groups [merge_small_groups [split_group [clock_sinks $clock_net]]]
set index 0
foreach group $groups {
  set driver [odb::dbInst_create $block $free_master clock_free_buffer_$index]
  set net [odb::dbNet_create $block clock_free_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $clock_net
  [$driver findITerm Y] connect $net
  foreach sink $group {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $net
  }
  place_at_centroid $driver $group
  incr index
}
set sizes [lmap group $groups {llength $group}]
puts $report [format "%-40s %6d %7d %8.1f %8d" free [tcl::mathop::+ {*}$sizes] [llength $groups] \
  [expr {[tcl::mathop::+ {*}$sizes] / double([llength $groups])}] [tcl::mathfunc::max {*}$sizes]]
incr driver_count [llength $groups]
puts $report "drivers on clk: $driver_count"
close $report
puts [exec cat $out_dir/clock_drivers.txt]
global_connect
detailed_placement

# Tree to the local drivers
# Only clk is built, so the nets below the drivers keep one driver each.
# The leaves drive ten gate clones of 2.1 fF each, where a BUFx8 took 54 ps
# with 53 ps of slew at SS, so they are BUFx12 too. Root nets keep the
# default rule, because the tree's NDR stops repair_timing later with
# ODB-0445.
clock_tree_synthesis -clk_nets clk -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_root_buffer \
  -apply_ndr none

# Buffer at the clk pin
# It is added after the tree, because the tree builder would take its output
# for a gated net. Without it the port's BUFx2 drives the wire to the root
# buffer with 83 ps of slew at SS.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {max([$port_box yMax], [[$block getCoreArea] yMin])}]]
set port_buffer [insert_buffer -net clk -buffer_cell $clock_root_buffer -location [list $port_x $port_y] \
  -buffer_name clock_port_buffer -net_name clock_port]
foreach term [[sta::sta_to_db_inst $port_buffer] getITerms] {
  if {[$term getNet] ne "NULL"} {
    [$term getNet] setSigType CLOCK
  }
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk

write_db $out_dir/1_tree.odb
