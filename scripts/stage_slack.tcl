# usage: DB=build/route/quartzite_puc.odb [SPEF=slow.spef] [SDC=constraints/func.sdc] openroad -no_init -exit scripts/stage_slack.tcl

proc fail {message} {
  puts "FAIL stage_slack: $message"
  exit 1
}

proc step {args} {
  if {[catch {uplevel 1 $args} message]} { fail $message }
}

foreach name {DB} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set db_file $::env(DB)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $db_file $sdc_file flow/config.tcl {*}[expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Views at SS
step source flow/config.tcl
set_thread_count 2
suppress_message STA 1111
suppress_message STA 1212
foreach lib [list {*}$slow_libs $macro_lib] {
  step read_liberty $lib
}
step read_db $db_file

# Clock tree
# The SDC propagates the clock only once the tree is built, so count the
# buffers and inverters between the clk pin and the clock gates and sinks.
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
set ::clock_tree_built [expr {$tree_buffers > 0}]

# Parasitics
# They come ahead of the SDC, because the port budgets count from a register
# picked by clock arrival while the SDC is read, as at sign-off.
if {$spef_file ne ""} {
  step read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  step source flow/rc.tcl
  step estimate_parasitics -placement
  set parasitics "placement estimate"
}

step read_sdc $sdc_file

# Port registers
# A register that an outside input reaches, or that drives an outside output,
# is a port register whatever its name.
set port_in {}
foreach pin [get_fanout -flat -endpoints_only -from [get_ports {in_valid in_data[*] out_credit}]] {
  dict set port_in [get_full_name [get_cells -of_objects $pin]] 1
}
set port_out {}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports {in_credit out_valid out_data[*]}]] {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
  dict set port_out [get_full_name [get_cells -of_objects $pin]] 1
}

# Untimed endpoints
# A pin on a tie cell has no launch to check, and the pin and the instance
# name tell why it is tied. Synthesis names its flops with the cell type
# ($_DFF_P_), so a tied flop without that name was added by hand and needs a
# reason of its own. Any other untimed pin is a path that no constraint
# reaches, so it gets no reason and fails the check.
set tie_levels [dict create [lindex $tie_high 0] high [lindex $tie_low 0] low]
set known_reasons {
  "constant register bit, D tied low by synthesis"
  "constant register bit, D tied high by synthesis"
  "reset synchronizer input, D tied high"
  "reset synchronizer, unused SETN tied high"
  "spare flop, D tied"
}
set unknown_reason "no known reason"

proc untimed_reason {pin cell} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return $::unknown_reason }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return $::unknown_reason }
  set master [get_property [get_cells -of_objects $drivers] ref_name]
  if {![dict exists $::tie_levels $master]} { return $::unknown_reason }
  set level [dict get $::tie_levels $master]
  set port [get_property $pin lib_pin_name]
  if {[string match spare_* $cell] && $port eq "D" && $level eq "low"} {
    return "spare flop, D tied"
  }
  if {[string match $::sync_pattern $cell]} {
    if {$port eq "D" && $level eq "high"} { return "reset synchronizer input, D tied high" }
    if {$port eq "SETN" && $level eq "high"} { return "reset synchronizer, unused SETN tied high" }
    return $::unknown_reason
  }
  if {$port eq "D" && [string match {*$_*DFF*} $cell]} {
    return "constant register bit, D tied $level by synthesis"
  }
  return $::unknown_reason
}

# Endpoints by stage
# SI and SE are shift-mode pins, held off by case analysis here.
set stages {}
set unconstrained 0
set untimed {}
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  if {[regexp {(?:^|[./])((?:loop|entry|out)[0-9]+)_} $name -> prefix]} {
    set stage $prefix
  } elseif {[dict exists $port_in $name]} {
    set stage port_in
  } elseif {[dict exists $port_out $name]} {
    set stage port_out
  } elseif {[get_property [get_lib_cells -of_objects $cell] name] eq $macro_master} {
    set stage sram
  } else {
    set stage other
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr unconstrained
      dict lappend untimed [untimed_reason $pin $name] [get_full_name $pin]
      continue
    }
    if {[dict exists $stages $stage]} {
      lassign [dict get $stages $stage] count worst
      dict set stages $stage [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set stages $stage [list 1 $slack]
    }
  }
}

# Report
puts "setup at SS, clock [expr {$::clock_tree_built ? "propagated ($tree_buffers tree cells)" : "ideal (no tree)"}], $parasitics, $sdc_file"
puts [format "%-10s %9s %12s" stage endpoints "worst (ps)"]
set order {}
foreach stage [dict keys $stages] {
  regexp {^([a-z_]+)([0-9]*)$} $stage -> prefix index
  set rank [lsearch {entry loop out port_in port_out sram other} $prefix]
  lappend order [list $rank [expr {$index eq "" ? 0 : $index}] $stage]
}
set failures {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer $order]] {
  set stage [lindex $item 2]
  lassign [dict get $stages $stage] count worst
  puts [format "%-10s %9d %12.1f" $stage $count $worst]
  if {[regexp {^(loop|out)[0-9]+$} $stage] && $worst < 0} {
    lappend failures "$stage has negative slack ([format %.1f $worst] ps)"
  }
}
puts "endpoints without a setup check: $unconstrained"

for {set index 0} {$index < 16} {incr index} {
  if {![dict exists $stages loop$index]} {
    lappend failures "no timed endpoint in stage loop$index"
  }
}

if {[dict exists $untimed $unknown_reason]} {
  set count [llength [dict get $untimed $unknown_reason]]
  lappend failures "endpoints without a setup check and with no known reason: $count"
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL stage_slack: $failure" }
} else {
  puts "PASS stage_slack: every loop and out stage has non-negative setup slack at SS"
}

# Untimed endpoints by reason
foreach reason [list {*}$known_reasons $unknown_reason] {
  if {![dict exists $untimed $reason]} continue
  set pins [lsort -dictionary [dict get $untimed $reason]]
  puts [format "untimed %3d %s" [llength $pins] $reason]
  foreach pin $pins {
    puts "untimed     $pin"
  }
}

if {[llength $failures]} { exit 1 }
