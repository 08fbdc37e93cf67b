# Timing ECO on the routed block
source flow/load.tcl
source flow/backend.tcl
source flow/regions.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(ROUTE_DB)
source flow/rc.tcl

# Extraction, in a session of its own (flow/extract.tcl), since extraction
# here would reorder every wire of the database that this stage writes
exec env DB=$::env(ROUTE_DB) SPEF=$out_dir/route.spef openroad -no_init -exit flow/extract.tcl \
  >& $out_dir/0_extract.log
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

proc cell_placement {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach inst [$block getInsts] {
  set placement([$inst getName]) [cell_placement $inst]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

global_route -start_incremental

# Slew
# Only the nets that the ECO touches are routed again, and repair keeps
# 10% under the limit on them, as at global route.
# A weak buffer is kept out: in runs 020 and 021 the repair put a BUFx2 on a
# 147 um wire of the pending configuration's path, which the estimate here
# read tens of ps faster than the extracted final block (97 ps of wire).
set slew_margin 10
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
repair_design -slew_margin $slew_margin
unset_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
set_dont_use $dont_use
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
  if {[info exists placement($name)] && $placement($name) eq [cell_placement $inst]} continue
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

# Wires over the new cells
# A wire on M2 or a V1/V2 via that ran over the gap where a new or moved
# cell now stands blocks that cell's pins, and the router leaves a routed
# wire in place in its first iterations. The nets of such wires are routed
# again too.
set bin [expr {[$block getDbUnitsPerMicron]}]
set cell_bins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placement($name)] && $placement($name) eq [cell_placement $inst]} continue
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend cell_bins $x,$y $cell
    }
  }
}

proc over_cells {cell_bins bin x0 y0 x1 y1} {
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $cell_bins $x,$y]} continue
      foreach cell [dict get $cell_bins $x,$y] {
        lassign $cell cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        if {$layer ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ne "M2"} continue
      if {[over_cells $cell_bins $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] 1
    incr over
  }
}
puts [format "%d more nets with wires over new or moved cells" $over]

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
write_db $out_dir/1_repair.odb
set listing [open $out_dir/eco.txt w]
foreach name [dict keys $touched] {
  puts $listing "net $name"
}
close $listing
puts [format "%d nets touched by the ECO" [dict size $touched]]

# Markers of a report, as {type nets location}. Names are taken as written:
# a name's escaped brackets are part of it.
proc markers {report} {
  set found {}
  set listing [open $report]
  set type ""
  set nets {}
  while {[gets $listing line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap word [regexp -all -inline {net:\S+} $sources] {string range $word 4 end}]
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> location]} {
      lappend found [list $type $nets $location]
    }
  }
  close $listing
  return $found
}

# Untouched nets with wiring within a margin of a marker, by name. The
# margin is in um; the marker's location reads "(x0, y0) - (x1, y1)".
proc nets_near {block touched location margin} {
  if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $location -> x0 y0 x1 y1]} {
    error "marker location not read: $location"
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {round($value * $dbu)}
  }]
  lassign $box bx0 by0 bx1 by1
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape xMax] >= $bx0 && [$shape xMin] <= $bx1 && [$shape yMax] >= $by0 && [$shape yMin] <= $by1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Route the touched nets
# In a session of its own (flow/eco_route.tcl), the touched nets are routed
# against every other net's wiring as it stands. The router's own check then
# runs over the whole routed and the whole rerouted database
# (flow/eco_check.tcl). It counts markers that the router did not (240 on
# run 022's routed database, where the router counted none), so a marker of
# the rerouted database that the routed one has at the same place with the
# same rule is not the ECO's. The nets of the ECO's markers lose their
# wires and the route runs again, up to eco_route_attempts; markers that are
# left join the router's report, which the router marker check reads. The
# route repeats exactly from the same nets: on run 022, attempt 3 gave
# attempt 2's five markers on one routed net (net16743, two VIA23 8 nm
# apart on M3). So when every net of the new markers is routed already,
# the untouched nets with wiring within a margin of a marker lose their
# wires too. The margin starts at eco_marker_margin and doubles each time it
# is used or finds no net, up to eco_marker_margin_max: on run 025, the 57
# nets within 0.5 um of attempt 2's six new markers were routed again, and
# attempt 3 left eight, seven of them within 0.1 um of (209.47, 27.41) um.
# When no net lies within the largest margin, the attempts end.
set eco_marker_margin 0.5
set eco_marker_margin_max 4.0
exec env DB=$::env(ROUTE_DB) OUT=$out_dir/check_routed.rpt openroad -no_init -exit flow/eco_check.tcl \
  >& $out_dir/3_check_routed.log
set routed_markers {}
foreach marker [markers $out_dir/check_routed.rpt] {
  dict set routed_markers [list [lindex $marker 0] [lindex $marker 2]] 1
}
# A pin to which the router finds no access point (DRT-1231) stops the
# route, on a net that the ECO did not touch: on run 024 the SE pin of a
# bypass queue flop beside the new cells. Its net loses its wire as well,
# and the route runs again, up to eco_access_retries times an attempt.
set eco_access_retries 4
proc route_touched {attempt} {
  global out_dir block touched eco_access_retries
  for {set retry 1} {1} {incr retry} {
    set log $out_dir/2_route_$attempt.log
    if {![catch {exec env DB=$out_dir/1_repair.odb TARGET=$out_dir/2_route.odb OUT_DIR=$out_dir \
                   openroad -no_init -exit flow/eco_route.tcl >& $log}]} {
      return
    }
    set listing [open $log]
    set text [read $listing]
    close $listing
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $retry > $eco_access_retries} {
      error "ECO route attempt $attempt stopped (see $log)"
    }
    file rename -force $log $out_dir/2_route_${attempt}_access_$retry.log
    set added {}
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO route: no instance for the pin $pin of DRT-1231"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        error "ECO route: the pin $pin of DRT-1231 is on no untouched signal net"
      }
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend added "[$net getName] ($pin)"
    }
    puts [format "ECO route attempt %d: no access point to %d pins, their nets routed again: %s" \
      $attempt [llength $added] [join $added { }]]
    write_db $out_dir/1_repair.odb
    set listing [open $out_dir/eco.txt w]
    foreach name [dict keys $touched] {
      puts $listing "net $name"
    }
    close $listing
  }
}

for {set attempt 1} {1} {incr attempt} {
  route_touched $attempt
  exec env DB=$out_dir/2_route.odb OUT=$out_dir/check_eco_$attempt.rpt openroad -no_init -exit flow/eco_check.tcl \
    >& $out_dir/3_check_eco_$attempt.log
  set new_markers {}
  foreach marker [markers $out_dir/check_eco_$attempt.rpt] {
    if {![dict exists $routed_markers [list [lindex $marker 0] [lindex $marker 2]]]} {
      lappend new_markers $marker
    }
  }
  set added {}
  foreach marker $new_markers {
    foreach name [lindex $marker 1] {
      if {[dict exists $touched $name] || $name in $added} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend added $name
    }
  }
  puts [format "ECO route attempt %d: %d router markers in its route, %d of the check's markers new, %d untouched nets in them" \
    $attempt [llength [markers $out_dir/drc.rpt]] [llength $new_markers] [llength $added]]
  if {[llength $new_markers] == 0 || $attempt >= $eco_route_attempts} break
  if {[llength $added] == 0} {
    while {1} {
      foreach marker $new_markers {
        foreach name [nets_near $block $touched [lindex $marker 2] $eco_marker_margin] {
          if {$name ni $added} {
            lappend added $name
          }
        }
      }
      set margin_used $eco_marker_margin
      set eco_marker_margin [expr {min(2.0 * $eco_marker_margin, $eco_marker_margin_max)}]
      if {[llength $added] > 0 || $margin_used >= $eco_marker_margin_max} break
    }
    puts [format "ECO route attempt %d: every net of its new markers is routed already; %d untouched nets within %.1f um of them: %s" \
      $attempt [llength $added] $margin_used [join $added { }]]
    if {[llength $added] == 0} {
      puts "ECO route attempt $attempt: a further attempt would repeat this one, so the attempts end"
      break
    }
  }
  foreach marker $new_markers {
    foreach name [lindex $marker 1] {
      dict set touched $name 1
    }
  }
  foreach name $added {
    dict set touched $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $out_dir/1_repair.odb
  set listing [open $out_dir/eco.txt w]
  foreach name [dict keys $touched] {
    puts $listing "net $name"
  }
  close $listing
  puts [format "%d nets touched by the ECO after attempt %d" [dict size $touched] $attempt]
}
set listing [open $out_dir/drc.rpt a]
foreach marker $new_markers {
  lassign $marker type nets location
  puts $listing "violation type: $type"
  puts $listing "\tsrcs: [join [lmap name $nets {string cat net: $name}] { }]"
  puts $listing "\tbbox = $location"
}
close $listing
puts [format "router check: %d markers on the routed database, %d of the rerouted database's new" \
  [dict size $routed_markers] [llength $new_markers]]

# Neighbours that the router moved
exec openroad -python -exit flow/eco_moved.py $::env(ROUTE_DB) $out_dir/2_route.odb $out_dir/eco.txt \
  $out_dir/moved.txt >& $out_dir/4_moved.log
puts [exec tail -1 $out_dir/4_moved.log]
file rename -force $out_dir/2_route.odb $out_dir/$design.odb
