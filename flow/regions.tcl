# Regions of cells added since the last legalization

# The legalizer keeps a cell of no group out of every region, and the regions
# tile the core, so every new cell must join one before detailed_placement.
# A clone joins the region of most of its loads, any other cell the region it
# stands in. A block without regions is left as it is.
proc assign_regions {} {
  set block [ord::get_db_block]
  set spans {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend spans [list [$box xMin] [$box xMax] [lindex [$region getGroups] 0]]
  }
  if {$spans eq {}} {
    return
  }

  # Clones go last, so that the buffers among their loads have a region.
  set by_loads 0
  set by_place 0
  set clones {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[regexp {_clone_?[0-9]+(_inverter)?$} [$inst getName]]} {
      lappend clones $inst
      continue
    }
    [place_group $inst $spans] addInst $inst
    incr by_place
  }
  foreach inst $clones {
    set group [load_group $inst]
    if {$group eq ""} {
      set group [place_group $inst $spans]
      incr by_place
    } else {
      incr by_loads
    }
    $group addInst $inst
  }
  puts "assign_regions: $by_loads clones by their loads, $by_place cells by where they stand"

  # The legalizer searches a window around each cell and clips it to the
  # cell's region, and one cell that it cannot seat sends its whole region to
  # a corner-first fallback. So a cell that stands outside its region, such
  # as a clone at the centroid of loads that span two columns, is first put
  # on the region's near edge.
  set moved 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst isFixed]} continue
    set region [lindex [[$group getRegion] getBoundaries] 0]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set low [$region xMin]
    set high [expr {[$region xMax] - [$box getDX]}]
    if {[$box xMin] < $low} {
      $inst setLocation [expr {$x + $low - [$box xMin]}] $y
      incr moved
    } elseif {[$box xMin] > $high} {
      $inst setLocation [expr {$x - ([$box xMin] - $high)}] $y
      incr moved
    }
  }
  puts "assign_regions: $moved cells moved onto the edge of their region"
}

proc place_group {inst spans} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  set distance ""
  foreach span $spans {
    lassign $span low high group
    set away [expr {$x < $low ? $low - $x : ($x >= $high ? $x - $high + 1 : 0)}]
    if {$distance eq "" || $away < $distance} {
      set nearest $group
      set distance $away
    }
  }
  return $nearest
}

proc load_group {inst} {
  set votes [dict create]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set group [[$load getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes $group
      }
    }
  }
  set best ""
  set most 0
  dict for {group count} $votes {
    if {$count > $most} {
      set best $group
      set most $count
    }
  }
  return $best
}
