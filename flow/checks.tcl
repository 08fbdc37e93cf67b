# Placement checks: constraints, legality and supplies
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
read_sdc $sdc
source flow/rc.tcl
estimate_parasitics -placement

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every endpoint constrained
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  lappend failures "check_setup: $text"
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Macros inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name is outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
  lappend failures "no macro in the database"
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set file [open $out_dir/checks.txt w]
puts $file "constraints ($sdc), placement, macros ([llength $macros]) and supplies"
if {[llength $failures]} {
  foreach failure $failures {
    puts $file "FAIL $failure"
  }
} else {
  puts $file "PASS"
}
close $file
puts [exec cat $out_dir/checks.txt]
if {[llength $failures]} {
  exit 1
}
