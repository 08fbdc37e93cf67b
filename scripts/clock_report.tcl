# usage: DB=build/cts/quartzite_puc.odb CORNER=SS|FF [SPEF=corner.spef] [SDC=constraints/func.sdc] openroad -no_init -exit scripts/clock_report.tcl

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

proc step {args} {
  if {[catch {uplevel 1 $args} message]} { fail $message }
}

foreach name {DB CORNER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set db_file $::env(DB)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not $corner" }
foreach file [list $db_file $sdc_file flow/config.tcl {*}[expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Views at the corner
step source flow/config.tcl
set_thread_count 3
suppress_message STA 1111
suppress_message STA 1212
foreach lib [list {*}[expr {$corner eq "SS" ? $slow_libs : $fast_libs}] $macro_lib] {
  step read_liberty $lib
}
step read_db $db_file

# Clock tree
proc clock_buffers {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} continue
    if {![string match ICG* $master]} { incr count }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        incr count [clock_buffers [$out getNet]]
      }
    }
  }
  return $count
}
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "no clk port in $db_file" }
set tree_buffers [clock_buffers [$clock_port getNet]]
if {$tree_buffers == 0} { fail "no clock tree in $db_file (no buffer or inverter behind clk)" }
set ::clock_tree_built 1

step read_sdc $sdc_file
if {$spef_file ne ""} {
  step read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  step source flow/rc.tcl
  step estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Latency of each clock pin
# The rising edge's late arrival at the pin, counted from the clk port. A pin
# with no propagated clock arrival is reported, not skipped.
sta::worst_slack_cmd max
set registers {}
set macros {}
set unclocked {}
# The kit's macro view has two clocks, and all_registers lists only one of them.
set clock_pins [sta::all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"]] {
  if {[get_property $pin is_clock] && [lsearch -exact $clock_pins $pin] < 0} { lappend clock_pins $pin }
}
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    set latency [expr {$latency eq "" ? $time : max($latency, $time)}]
  }
  $paths finish
  set name [get_full_name $pin]
  if {$latency eq ""} {
    lappend unclocked $name
  } elseif {[[[[$pin instance] cell] liberty_cell] name] eq $macro_master} {
    lappend macros [list $name $latency]
  } else {
    lappend registers [list $name $latency]
  }
}
if {![llength $registers]} { fail "no register has a propagated clock arrival" }

proc lane_of {name} {
  if {[regexp {lane\\?\[([0-9]+)\\?\]} $name -> lane]} { return $lane }
  return ""
}

# Figures
set times [lmap item $registers {lindex $item 1}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {$high - $low}]
set sorted [lsort -real -index 1 $registers]

puts "clock report at $corner, $tree_buffers tree cells, $parasitics"
puts [format "registers %d, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
  [llength $registers] $low $mean $high $skew]
puts "earliest [lindex $sorted 0 0], latest [lindex $sorted end 0]"

set lanes {}
foreach item $registers {
  set lane [lane_of [lindex $item 0]]
  if {$lane ne ""} { dict lappend lanes $lane [lindex $item 1] }
}
puts [format "%-60s %10s %12s" "history macro clock pin" "latency" "vs lane mean"]
foreach item [lsort -index 0 $macros] {
  lassign $item name latency
  set lane [lane_of $name]
  if {$lane eq "" || ![dict exists $lanes $lane]} {
    puts [format "%-60s %10.1f %12s" $name $latency "no lane"]
    continue
  }
  set lane_times [dict get $lanes $lane]
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
  puts [format "%-60s %10.1f %12.1f" $name $latency [expr {$latency - $lane_mean}]]
}

set failures {}
foreach name $unclocked {
  lappend failures "$name has no propagated clock"
}
if {$corner eq "SS"} {
  if {$skew > 30.0} { lappend failures [format "skew among registers %.1f ps is over 30 ps" $skew] }
  if {$high > 300.0} { lappend failures [format "insertion %.1f ps is over 300 ps" $high] }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL clock_report: $failure" }
  if {[llength $failures] > 20} { puts "FAIL clock_report: [expr {[llength $failures] - 20}] more" }
  exit 1
}
puts "PASS clock_report: $corner[expr {$corner eq "SS" ? ", skew and insertion within 30 and 300 ps" : ""}]"
