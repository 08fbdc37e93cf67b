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

  set by_loads 0
  set by_place 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue

    set group ""
    if {[regexp {_clone[0-9]+(_inverter)?$} [$inst getName]]} {
      set group [load_group $inst]
    }
    if {$group ne ""} {
      incr by_loads
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set nearest ""
      set distance ""
      foreach span $spans {
        lassign $span low high candidate
        set away [expr {$x < $low ? $low - $x : ($x >= $high ? $x - $high + 1 : 0)}]
        if {$distance eq "" || $away < $distance} {
          set nearest $candidate
          set distance $away
        }
      }
      set group $nearest
      incr by_place
    }
    $group addInst $inst
  }
  puts "assign_regions: $by_loads clones by their loads, $by_place cells by where they stand"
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
