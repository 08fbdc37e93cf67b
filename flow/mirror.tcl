# Cell flips that shorten nets, in an order fixed by the database
#
# A cell is flipped about its vertical axis, in place, when that makes the
# half-perimeter wire length of its nets shorter. The candidates are the
# cells with a pin on the bounding box of one of their nets; the nets are
# taken longest first, nets of equal length by database ID, and each net's
# pins in database order. So the result depends on the database alone.
#
# This stands in for OpenROAD's optimize_mirroring, whose net order among
# nets of equal length follows where the nets lie in memory: in run 025 it
# flipped 32,560 cells where run 024 had flipped 32,559 from a byte-equal
# database, and three repeats of that step from one input gave both counts.

# Nets with more pins than this (clocks, enables) are not judged; one cell
# moves such a net's box little.
set mirror_max_pins 64

proc mirror_orient {orient} {
  switch -- $orient {
    R0 {return MY}
    MY {return R0}
    MX {return R180}
    R180 {return MX}
    default {error "mirror_cells: no flip for orientation $orient"}
  }
}

proc mirror_box_hpwl {net} {
  set box [$net getTermBBox]
  return [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
}

proc mirror_cells {} {
  global mirror_max_pins
  set block [ord::get_db_block]

  # Judged nets and their lengths, by ID
  set order {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > $mirror_max_pins} continue
    set id [$net getId]
    set length($id) [mirror_box_hpwl $net]
    set by_id($id) $net
    lappend order [list $length($id) $id]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $order]]

  # Candidates: a pin on the box of one of its judged nets
  set candidates {}
  foreach entry $order {
    set net $by_id([lindex $entry 1])
    set box [$net getTermBBox]
    set x_min [$box xMin]; set x_max [$box xMax]
    set y_min [$box yMin]; set y_max [$box yMax]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_id [$inst getId]
      if {[info exists seen($inst_id)]} continue
      if {![$inst isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max} {
        set seen($inst_id) 1
        lappend candidates $inst
      }
    }
  }

  # One pass, in candidate order; a flip is kept only when it shortens
  set flipped 0
  set before_total 0
  set after_total 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set id [$net getId]
      if {![info exists length($id)] || $id in $nets} continue
      lappend nets $id
    }
    if {$nets eq {}} continue
    set before 0
    foreach id $nets {
      incr before $length($id)
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror_orient $orient]
    set after 0
    foreach id $nets {
      set new_length($id) [mirror_box_hpwl $by_id($id)]
      incr after $new_length($id)
    }
    if {$after < $before} {
      foreach id $nets {
        set length($id) $new_length($id)
      }
      incr flipped
      incr before_total $before
      incr after_total $after
    } else {
      $inst setLocationOrient $orient
    }
  }
  puts [format "mirror_cells: %d of %d candidates flipped, their nets %.1f um shorter" \
    $flipped [llength $candidates] [ord::dbu_to_microns [expr {$before_total - $after_total}]]]
}
