# Port slacks of the block at one corner, flat or from its timing model in a
# small top, and the comparison of the two
source flow/config.tcl
source flow/handoff_ports.tcl
suppress_msg 1111
suppress_msg 1212
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set out $::env(OUT)
set sdc $handoff_dir/${mode}_$corner.sdc

# Shift is timed with scan_en free, as the flow's ECO times shift hold.
# Held high, it leaves the registers behind the clock gates untimed in
# OpenSTA, and the model could then lose arcs unseen.
proc free_scan_enable {} {
  global mode
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}

if {$::env(ROLE) eq "flat"} {
  read_liberty $macro_lib
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
  read_sdc $sdc
  free_scan_enable
  write_port_slacks $out [port_slacks]
  puts "flat $corner $mode: [exec cat $out]"
  exit 0
}

# Top with the block as one cell
# The late model times setup and the early one hold. Both carry the block's
# derates already, so the instance is given none at the top.
set late_model $::env(MODEL_LATE)
set early_model $::env(MODEL_EARLY)
read_liberty -max $late_model
read_liberty -min $early_model
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 2} {
  error "$late_model, $early_model: no cell $design in each"
}

# Arcs of the pair
# OpenSTA takes an arc that the -min library lacks from the -max one, so an
# arc lost from one model of the pair leaves the slacks as they were. The
# two must therefore hold the same tables on the same pins.
proc model_arcs {file_name} {
  set arcs {}
  set pin ""
  set type ""
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> found]} {
      set type $found
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> group]} {
      lappend arcs [list $pin $type $group]
    }
  }
  close $file
  return [lsort -unique $arcs]
}
set failed 0
set late_arcs [model_arcs $late_model]
set early_arcs [model_arcs $early_model]
foreach {arcs other other_model} [list $late_arcs $early_arcs $early_model $early_arcs $late_arcs $late_model] {
  foreach arc $arcs {
    if {$arc ni $other} {
      lassign $arc pin type group
      puts "FAIL model_check: $corner $mode $pin $type $group is missing from $other_model"
      set failed 1
    }
  }
}
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
  set name [get_property $pin name]
  if {$name in {VDD VSS}} continue
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    dict set directions $name [get_property $pin direction]
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  lappend declarations "  ${direction} ${range}$name"
  lappend connections "    .$name\($name\)"
}
set file [open $out.top.v w]
puts $file "module ${design}_top ("
puts $file "[join $declarations ",\n"]\n);\n  $design u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
read_verilog $out.top.v
link_design ${design}_top

# The SRAM derates name a cell that the top does not have.
set source [open $sdc]
set target [open $out.top.sdc w]
while {[gets $source line] >= 0} {
  if {![string match "*fakeregfile_128x64*" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $out.top.sdc
free_scan_enable
set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
set_timing_derate -late 1.0 -cell_delay [get_cells u_block]
write_port_slacks $out [port_slacks]

# Comparison with the flat block, port by port
# Functional mode holds scan_en low, and both modes drop the hold check of
# rst_n, so these are the only checks that neither reading may time. Any
# other port and check must be timed in both.
set untimed {
  func  {scan_en setup scan_en hold rst_n hold}
  shift {rst_n hold}
}
set tolerance $::env(TOLERANCE)
set flat [read_port_slacks $::env(FLAT)]
set model [read_port_slacks $out]
foreach port [dict keys $model] {
  if {![dict exists $flat $port]} {
    puts "FAIL model_check: $corner $mode $port is a pin of the model and not a port of the flat block"
    set failed 1
  }
}
set table [open $out.table w]
dict for {port checks} $flat {
  dict for {check slack} $checks {
    if {![dict exists $model $port $check]} {
      puts "FAIL model_check: $corner $mode $port is a port of the flat block and not a pin of the model"
      set failed 1
      continue
    }
    set other [dict get $model $port $check]
    if {$slack eq "none" && $other eq "none"} {
      puts $table [format "%-5s %-5s %-14s %-5s %8s %8s %6s" $corner $mode $port $check none none -]
      set expected 0
      foreach {name kind} [dict get $untimed $mode] {
        if {$name eq $port && $kind eq $check} {
          set expected 1
        }
      }
      if {!$expected} {
        puts "FAIL model_check: $corner $mode $port $check is untimed in both flat and model"
        set failed 1
      }
      continue
    }
    if {$slack eq "none" || $other eq "none"} {
      puts "FAIL model_check: $corner $mode $port $check is untimed in the [expr {$slack eq "none" ? "flat block" : "model"}] (flat $slack, model $other)"
      set failed 1
      continue
    }
    set difference [expr {$other - $slack}]
    puts $table [format "%-5s %-5s %-14s %-5s %8.2f %8.2f %6.2f" $corner $mode $port $check $slack $other $difference]
    if {abs($difference) > $tolerance} {
      puts [format "FAIL model_check: %s %s %s %s slack %.2f ps from the model, %.2f ps flat" $corner $mode $port $check $other $slack]
      set failed 1
    }
  }
}
close $table
if {$failed} {
  exit 1
}
puts "PASS model_check: $corner $mode slacks of [dict size $flat] ports from the model within $tolerance ps of the flat block"
