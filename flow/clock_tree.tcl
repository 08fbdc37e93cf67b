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
# Each clock gate's flops spread over its whole lane. Every gate is cloned
# once per compact group of its flops, and the free flops get a buffer per
# group, each placed at its group's centroid, so that every flop sits one
# driver below a leaf of one tree. A branch is cut into groups of equal
# count, about 8 flops each. Merging small groups into their neighbours
# left far flops 7 ps behind their driver.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set free_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set group_size 8
set group_span [expr {30 * $dbu}]
set group_minimum 1

# Placement regions
# With clock_delay_cells, the fourth attempt at the skew target, every
# group and every branch of the tree below the root stays inside one
# region, so the legalizer keeps each driver beside its flops. Otherwise,
# and on a block without regions, the block is one part.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_of {x y} {
  global region_boxes
  foreach box $region_boxes {
    lassign $box name x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return $name
    }
  }
  return ""
}

proc region_parts {items} {
  global region_boxes clock_delay_cells
  if {!$clock_delay_cells || ![llength $region_boxes]} {
    return [list $items]
  }
  set parts {}
  foreach item $items {
    dict lappend parts [region_of [lindex $item 1] [lindex $item 2]] $item
  }
  return [dict values $parts]
}

proc span_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {items} {
  set count [llength $items]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]]
}

# Equal-count cut along the longer side, one half at a time
proc partition {items count {index ""}} {
  set count [expr {min($count, [llength $items])}]
  if {$count <= 1} {
    return [list $items]
  }
  if {$index eq ""} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
  }
  set sorted [lsort -real -index $index $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($first) / $count)}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [partition [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Four quadrants about the centroid, so that the children of a node of
# fanout 4 stand about equally far from it
proc quarter {items} {
  set parts [partition $items 2]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 1}]
  return [concat [partition [lindex $parts 0] 2 $across] [partition [lindex $parts 1] 2 $across]]
}

# A group still over the span is halved, down to single flops. A few
# entry flops stand alone, and a group of four spanned 100 um.
proc narrow {group} {
  global group_span group_minimum
  if {[span_of $group] <= $group_span || [llength $group] < 2 * $group_minimum} {
    return [list $group]
  }
  set groups {}
  foreach part [partition $group 2] {
    lappend groups {*}[narrow $part]
  }
  return $groups
}

proc branch_groups {sinks} {
  global group_size
  set groups {}
  foreach part [region_parts $sinks] {
    foreach group [partition $part [expr {max(1, round([llength $part] / double($group_size)))}]] {
      lappend groups {*}[narrow $group]
    }
  }
  return $groups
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

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc move_sinks {group net} {
  foreach sink $group {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $net
  }
}

set gates {}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend gates [$term getInst]
  }
}
set drivers {}
set report [open $out_dir/clock_drivers.txt w]
puts $report [format "%-40s %6s %7s %8s %8s %8s" branch flops drivers smallest largest "span(um)"]
proc report_branch {name groups} {
  global report dbu
  set sizes [lmap group $groups {llength $group}]
  set spans [lmap group $groups {span_of $group}]
  puts $report [format "%-40s %6d %7d %8d %8d %8.1f" $name [tcl::mathop::+ {*}$sizes] [llength $groups] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [expr {[tcl::mathfunc::max {*}$spans] / double($dbu)}]]
}

foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [branch_groups [clock_sinks $gated_net]]
  set gate_name [$gate getName]
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $gate_master ${gate_name}_clone_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      move_sinks $group $net
    }
    place_at $driver {*}[centroid $group]
    lappend drivers $driver
    incr index
  }
  report_branch $gate_name $groups
}

set groups [branch_groups [clock_sinks $clock_net]]
set index 0
foreach group $groups {
  set driver [odb::dbInst_create $block $free_master clock_free_buffer_$index]
  set net [odb::dbNet_create $block clock_free_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $clock_net
  [$driver findITerm Y] connect $net
  move_sinks $group $net
  place_at $driver {*}[centroid $group]
  lappend drivers $driver
  incr index
}
report_branch free $groups
puts $report "drivers on clk: [llength $drivers]"
global_connect
assign_regions
detailed_placement

# Tree to the local drivers
# The drivers' legalized positions are read back and cut into 4, 16 and
# 128 parts of equal count. Each part gets a buffer at its children's
# centroid, so every driver is exactly four buffers below the root and
# every leaf drives 9 or 10 drivers.
# With delay cells and regions the root has one branch for each region instead, and a
# region's drivers are cut into leaves of the same size under as many
# second-level buffers as eights of leaves. The root then stands midway
# between its farthest branches, so the longest first-level wires are equal.
set tree_fanouts [expr {$clock_delay_cells && [llength $region_boxes] ? "regions" : {4 4 8}}]
set drivers_per_leaf [expr {[llength $drivers] / 128.0}]
set tree_masters {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc region_fanouts {count} {
  global drivers_per_leaf
  set leaves [expr {max(1, round($count / $drivers_per_leaf))}]
  set middle [expr {max(1, round($leaves / 8.0))}]
  return [list $middle [expr {max(1, round($leaves / double($middle)))}]]
}

proc build_branch {sinks fanouts level} {
  global block tree_masters branch_count
  set index [expr {[dict exists $branch_count $level] ? [dict get $branch_count $level] : 0}]
  dict set branch_count $level [expr {$index + 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tree_masters $level]] \
    clock_branch_${level}_$index]
  set net [odb::dbNet_create $block clock_branch_net_${level}_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$fanouts eq "regions"} {
    set children [lmap part [region_parts $sinks] {
      build_branch $part [region_fanouts [llength $part]] [expr {$level + 1}]
    }]
  } elseif {[llength $fanouts]} {
    set fanout [lindex $fanouts 0]
    set parts [expr {$fanout == 4 ? [quarter $sinks] : [partition $sinks $fanout]}]
    set children [lmap part $parts {
      build_branch $part [lrange $fanouts 1 end] [expr {$level + 1}]
    }]
  } else {
    set children $sinks
  }
  move_sinks $children $net
  if {$fanouts eq "regions"} {
    set xs [lmap child $children {lindex $child 1}]
    set ys [lmap child $children {lindex $child 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  } else {
    lassign [centroid $children] x y
  }
  place_at $buffer $x $y
  return [list [$buffer findITerm A] $x $y]
}

set sinks {}
foreach driver $drivers {
  set term [clock_input $driver]
  lassign [$term getAvgXY] found x y
  lappend sinks [list $term $x $y]
}
set branch_count {}
set root [lindex [build_branch $sinks $tree_fanouts 0] 0]
$root connect $clock_net
dict for {level count} $branch_count {
  puts $report "tree level $level: $count [lindex $tree_masters $level]"
}
close $report

# Buffer at the clk pin
# Without it the port's BUFx2 drives the wire to the root buffer with 83 ps
# of slew at SS.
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
global_connect
assign_regions
detailed_placement

# Leaves and drivers sized to their arrival
# The equal-count parts leave the leaves' inputs apart by their wires,
# and a group of few or near flops is early behind its driver. Every leaf,
# and then every driver, takes the size of its ladder that lands its latest
# load nearest the latest one at SS, with clock pins under 50 ps of slew.
# Each size of a ladder is timed for all cells at once, because a timer
# update per swap took minutes. A swap drops the parasitics of the cell's
# nets, which then time as ideal wires, so they are estimated again after
# every round of swaps. Every ICG size has the same clock pin capacitance,
# so a gate's size leaves its leaf's load unchanged.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set size_slew 50.0

proc load_pins {term} {
  set pins {}
  foreach load [[$term getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  return $pins
}

proc latest {pins} {
  set time 0.0
  set slew 0.0
  foreach pin $pins {
    set time [expr {max($time, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $time $slew]
}

proc size_to_arrival {items {target ""}} {
  global size_slew clock_delay_cells
  set ranks [llength [lindex $items 0 1]]
  set times {}
  for {set rank 0} {$rank < $ranks} {incr rank} {
    foreach item $items {
      [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $item 1 $rank]]
    }
    estimate_parasitics -placement
    foreach item $items {
      dict lappend times [lindex $item 0] [latest [lindex $item 2]]
    }
  }
  if {$target eq "" && !$clock_delay_cells} {
    set target 0.0
    foreach item $items {
      set target [expr {max($target, [lindex [dict get $times [lindex $item 0]] end 0])}]
    }
  } elseif {$target eq ""} {
    set target 0.0
    foreach item $items {
      set item_times [dict get $times [lindex $item 0]]
      set fastest [lindex $item_times end 0]
      foreach entry $item_times {
        lassign $entry time slew
        if {$slew <= $size_slew} {
          set fastest [expr {min($fastest, $time)}]
        }
      }
      set target [expr {max($target, $fastest)}]
    }
  }
  set chosen {}
  foreach item $items {
    lassign $item inst ladder
    set best [expr {$ranks - 1}]
    set best_error 1e9
    for {set rank 0} {$rank < $ranks} {incr rank} {
      lassign [lindex [dict get $times $inst] $rank] time slew
      if {$slew > $size_slew} continue
      if {abs($time - $target) < $best_error} {
        set best $rank
        set best_error [expr {abs($time - $target)}]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $best]]
    dict incr chosen [lindex $ladder $best]
  }
  estimate_parasitics -placement
  return [list $target $chosen $times]
}

# A leaf is timed at its flops, because a weak leaf also slows its drivers
# by its slew.
set leaf_ladder {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clock_branch_3_* [$inst getName]]} {
    set pins {}
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} {
        set driver [$term getInst]
        lappend pins {*}[load_pins [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]]
      }
    }
    lappend leaves [list $inst $leaf_ladder $pins]
  }
}
set gate_ladder {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set free_ladder {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sized {}
foreach driver $drivers {
  if {[string match ICG* [[$driver getMaster] getName]]} {
    lappend sized [list $driver $gate_ladder [load_pins [$driver findITerm GCLK]]]
  } else {
    lappend sized [list $driver $free_ladder [load_pins [$driver findITerm Y]]]
  }
}

set report [open $out_dir/clock_drivers.txt a]
# The second round corrects the leaves for the drivers' new input loads.
foreach {name items} [list leaves $leaves drivers $sized leaves $leaves drivers $sized] {
  lassign [size_to_arrival $items] target chosen times
  puts $report [format "%s sized to %.1f ps at SS: %s" $name $target $chosen]
}

# Delay cells ahead of the drivers
# A group of few or scattered flops, or one near its leaf, stays early even
# at its slowest driver. Every driver therefore gets a cell of a delay
# ladder between its leaf and its clock input, and each cell takes the
# slowest step that still lands its flops at or below the target, with the
# driver at its fastest size. The target is the latest of the drivers'
# fastest arrivals. The drivers are then sized again, which can only slow
# them, so they trim the ladder's steps of 3 to 12 ps at SS.
# A cell goes ahead of every driver, and not only the early ones, so that
# a leaf's load does not depend on which steps its cells take. With ICG
# inputs on some leaves and delay cells on others, the leaves moved by up
# to 10 ps as cells came and went, and the skew stayed near 40 ps.
# The HB cells are on the flow's dont_use list (*xp*), and they are freed
# here for the tree alone, because they are the kit's only delay cells.
if {$clock_delay_cells} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set delay_ladder {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set delay_overshoot 0.5

  proc fastest_rank {driver_times} {
    global size_slew
    set fastest [expr {[llength $driver_times] - 1}]
    for {set rank 0} {$rank < [llength $driver_times]} {incr rank} {
      lassign [lindex $driver_times $rank] time slew
      if {$slew <= $size_slew && $time < [lindex $driver_times $fastest 0]} {
        set fastest $rank
      }
    }
    return $fastest
  }

  set delayed {}
  set index 0
  foreach item $sized {
    lassign $item driver ladder pins
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [fastest_rank [dict get $times $driver]]]]
    set input [clock_input $driver]
    set leaf_net [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_ladder 0]] clock_delay_$index]
    set net [odb::dbNet_create $block clock_delay_net_$index]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $leaf_net
    [$cell findITerm Y] connect $net
    $input connect $net
    lassign [$input getAvgXY] found x y
    place_at $cell $x $y
    lappend delayed [list $cell $pins]
    incr index
  }

  set delay_times {}
  for {set rank 0} {$rank < [llength $delay_ladder]} {incr rank} {
    foreach item $delayed {
      [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $delay_ladder $rank]]
    }
    estimate_parasitics -placement
    foreach item $delayed {
      dict lappend delay_times [lindex $item 0] [lindex [latest [lindex $item 1]] 0]
    }
  }

  set target 0.0
  foreach item $delayed {
    set target [expr {max($target, [tcl::mathfunc::min {*}[dict get $delay_times [lindex $item 0]]])}]
  }
  foreach item $delayed {
    set cell [lindex $item 0]
    set cell_times [dict get $delay_times $cell]
    set best [lsearch -exact $cell_times [tcl::mathfunc::min {*}$cell_times]]
    for {set rank 0} {$rank < [llength $delay_ladder]} {incr rank} {
      set time [lindex $cell_times $rank]
      if {$time <= $target + $delay_overshoot && $time > [lindex $cell_times $best]} {
        set best $rank
      }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $delay_ladder $best]]
  }
  estimate_parasitics -placement
  lassign [size_to_arrival $sized $target] target chosen times
  puts $report [format "drivers sized to %.1f ps at SS behind their delay cells: %s" $target $chosen]

  set delay_cells {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      dict incr delay_cells [[$inst getMaster] getName]
    }
  }
  puts $report "delay cells: [tcl::mathop::+ 0 {*}[dict values $delay_cells]] $delay_cells"
}
close $report
puts [exec cat $out_dir/clock_drivers.txt]
assign_regions
detailed_placement

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk

write_db $out_dir/1_tree.odb
