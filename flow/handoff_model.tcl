# Timing model and abstract of the block at one corner, and the check of
# the written SDC against the project's
source flow/config.tcl
source flow/handoff_ports.tcl
set_thread_count 4
suppress_message STA 1111
suppress_message STA 1212
set out_dir $::env(OUT_DIR)
set final_dir $::env(FINAL_DIR)
set corner $::env(CORNER)

foreach lib [list {*}[expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_lib] {
  read_liberty $lib
}
read_db $final_dir/$design.odb
read_spef $final_dir/${design}_$corner.spef

# Model SDC
# The model is written without the driving cells. write_timing_model counts
# the clock port's driver into every arc, and the top supplies its own.
# scan_en is left free, so that one model a corner carries the arcs of both
# modes. Held high, it would leave the registers behind the clock gates
# untimed in OpenSTA, and held low it would drop its own arcs.
set source [open $out_dir/func_$corner.sdc]
set target [open $out_dir/func_${corner}_model.sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" $line] && ![string match "set_case_analysis *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $out_dir/func_${corner}_model.sdc
write_timing_model -library_name ${design}_$corner $out_dir/${design}_${corner}_raw.lib

# Derated figures for the model
# write_timing_model sets the derates aside, so its arcs are those of an
# underated block, and it keeps only the late clock-to-output delay. We time
# the block flat with its drivers, zero port delays and no uncertainty, and
# write each check and each clock-to-output arc as found, less the drivers'
# own delays, which the top adds again. A late model serves setup and an
# early one hold.
read_sdc $out_dir/func_$corner.sdc
unset_case_analysis [get_ports scan_en]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_n"} {
    lappend data_inputs $port
  }
}
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 [all_outputs]
set_clock_uncertainty 0 [get_clocks clk]
read_spef $final_dir/${design}_$corner.spef
set period [get_property [get_clocks clk] period]

# Load of each input pin
# write_timing_model gives an input one capacitance, the largest load that
# the block puts on the port. The ASAP7 pins carry capacitance ranges, and
# OpenSTA loads a driver with their low ends for hold and their high ends
# for setup, so with one figure a top's driver was slower in hold than the
# flat block's (scan_en at SS, run 022: 9.25 fF against 7.81 fF with the
# SDC's 4 fF, which made the model's hold slack 2.68 ps better). Each input
# pin of the model therefore carries the flat block's range for both edges:
# the pins' and the wire's capacitance at min and at max, less the port's
# own load from the SDC.
set scene [sta::cmd_scene]
set pin_loads {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  # A port's pin has no net of its own; the net inside is its terminal's.
  set term [[sta::find_pin $name] term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  if {$net eq "NULL"} {
    error "input $name has no net"
  }
  foreach side {min max} {
    dict set pin_loads $name $side [expr {([$net pin_capacitance $scene $side] \
      + [$net wire_capacitance $scene $side] - [sta::port_ext_pin_cap $port $side]) * 1e15}]
  }
}

# Delay of a port's driver, to the first cell pin
proc driver_delay {name transition side} {
  set found ""
  set loads {}
  set edges [[lindex [[sta::find_pin $name] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  foreach load $loads {
    set paths [[lindex [$load vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set arrival [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "no arrival at the load of $name"
  }
  return $found
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Reset bound
set reset_bound ""
set source [open $out_dir/func_$corner.sdc]
while {[gets $source line] >= 0} {
  regexp {^set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_ports rst_n\]$} $line -> reset_bound
}
close $source
if {$reset_bound eq ""} {
  error "$out_dir/func_$corner.sdc: no set_max_delay -ignore_clock_latency from rst_n"
}

# Setup and hold margins of the inputs
# The release of rst_n is bounded by set_max_delay -ignore_clock_latency and
# not by a clocked budget. Its arc is therefore the delay from the pin to
# the synchronizer flops plus their recovery time, with no clock latency, so
# that the same bound at the top gives the flat slack.
sta::worst_slack_cmd max
set clock_early [driver_delay clk rise min]
set clock_late [driver_delay clk rise max]
set margins {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set setup [worst_slack -${transition}_from $port -path_delay max]
    set hold [worst_slack -${transition}_from $port -path_delay min]
    if {$setup ne "" && $name eq "rst_n"} {
      dict set margins $name setup_rising $transition \
        [expr {$reset_bound - $setup - [driver_delay $name $transition max]}]
    } elseif {$setup ne ""} {
      dict set margins $name setup_rising $transition \
        [expr {$period - $setup + $clock_early - [driver_delay $name $transition max]}]
    }
    if {$hold ne ""} {
      dict set margins $name hold_rising $transition \
        [expr {[driver_delay $name $transition min] - $clock_late - $hold}]
    }
  }
}

# Clock-to-output delays at the SDC's loads
set loads {}
set source [open $out_dir/func_${corner}_model.sdc]
while {[gets $source line] >= 0} {
  if {[regexp {^set_load ([0-9.]+) (.*)$} $line -> load ports]} {
    foreach port [subst $ports] {
      dict set loads [get_full_name $port] $load
    }
  }
}
close $source
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set setup [worst_slack -${transition}_to $port -path_delay max]
    set hold [worst_slack -${transition}_to $port -path_delay min]
    if {$setup ne "" && $hold ne ""} {
      dict set arrivals $name late $transition [expr {$period - $setup - $clock_late}]
      dict set arrivals $name early $transition [expr {$hold - $clock_early}]
    }
  }
}

# Insertion delay at the clock pin, over every register
set tree {}
foreach pin [all_registers -clock_pins] {
  foreach transition {rise fall} {
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {$early eq "" || $late eq ""} continue
    set edge [expr {$transition eq "rise" ? 0 : $period / 2}]
    set early [expr {$early - $edge - $clock_early}]
    set late [expr {$late - $edge - $clock_late}]
    if {![dict exists $tree min_clock_tree_path $transition] || $early < [dict get $tree min_clock_tree_path $transition]} {
      dict set tree min_clock_tree_path $transition $early
    }
    if {![dict exists $tree max_clock_tree_path $transition] || $late > [dict get $tree max_clock_tree_path $transition]} {
      dict set tree max_clock_tree_path $transition $late
    }
  }
}

# Delay at a load, interpolated in a table of one index
proc table_delay {indices values load} {
  for {set i 1} {$i < [llength $indices] - 1} {incr i} {
    if {$load < [lindex $indices $i]} break
  }
  set x0 [lindex $indices [expr {$i - 1}]]
  set x1 [lindex $indices $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Model rewrite
# Checks and clock tree arcs take the flat figures, and each clock-to-output
# table is shifted so that it gives the flat arrival at the SDC's load. The
# top adds the model pin's own capacitance to that load, so we do too. Each
# input pin gets the flat block's capacitance range, whose high end must be
# the capacitance that write_timing_model wrote.
proc write_model {side} {
  global out_dir corner design margins arrivals tree loads pin_loads
  set used {}
  set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]
  set pin_capacitance 0
  set source [open $out_dir/${design}_${corner}_raw.lib]
  set target [open $out_dir/${design}_${corner}_$side.lib w]
  set pin ""
  set type ""
  set group ""
  set indices {}
  set replaced 0
  while {[gets $source line] >= 0} {
    if {[regexp {^library \((\S+)\) \{} $line -> name]} {
      set line "library (${name}_$side) \{"
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      set line "${indent}comment : \"Generated by flow/handoff_model.tcl at $corner_name, $side, both modes: write_timing_model with the derated flat checks and delays\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      # A bus group's own capacitance (0) belongs to no pin.
      set pin ""
      set type ""
    } elseif {[regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent pin_capacitance]} {
      if {[dict exists $pin_loads $pin]} {
        set low [dict get $pin_loads $pin min]
        set high [dict get $pin_loads $pin max]
        if {abs($high - $pin_capacitance) > 0.001} {
          error "${design}_${corner}_$side.lib: $pin has $pin_capacitance fF from write_timing_model and [format %.4f $high] fF flat"
        }
        set range "([format %.5f $low], [format %.5f $high])"
        append line "\n${indent}rise_capacitance_range $range;\n${indent}fall_capacitance_range $range;"
        dict set used loads $pin 1
      }
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> group]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set indices [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent text]} {
      set values [split [string map {" " ""} $text] ,]
      set transition [expr {[string match *rise* $group] ? "rise" : "fall"}]
      set new ""
      if {$type in {setup_rising hold_rising} && $group in {rise_constraint fall_constraint}} {
        if {![dict exists $margins $pin $type $transition]} {
          error "no flat $type path from $pin, $transition"
        }
        set new [list [dict get $margins $pin $type $transition]]
        dict set used margins $pin $type $transition 1
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        set new [list [dict get $tree $type $transition]]
      } elseif {$type eq "rising_edge" && $group in {cell_rise cell_fall}} {
        if {![dict exists $arrivals $pin $side $transition]} {
          error "no flat path to $pin, $transition"
        }
        dict set used arrivals $pin $side $transition 1
        set load [expr {[dict get $loads $pin] + $pin_capacitance}]
        set shift [expr {[dict get $arrivals $pin $side $transition] - [table_delay $indices $values $load]}]
        foreach value $values {
          lappend new [expr {$value + $shift}]
        }
      }
      if {$new ne ""} {
        set formatted {}
        foreach value $new {
          lappend formatted [format %.5f $value]
        }
        set line "${indent}values(\"[join $formatted ,]\");"
        incr replaced
      }
    }
    puts $target $line
  }
  close $source
  close $target

  # A flat check or delay that found no table is an arc the model lacks.
  dict for {pin types} $margins {
    dict for {type transitions} $types {
      dict for {transition value} $transitions {
        if {![dict exists $used margins $pin $type $transition]} {
          error "${design}_${corner}_$side.lib: no $type $transition table on $pin, though the flat block has the check"
        }
      }
    }
  }
  foreach pin [dict keys $pin_loads] {
    if {![dict exists $used loads $pin]} {
      error "${design}_${corner}_$side.lib: no capacitance on input $pin"
    }
  }
  dict for {pin sides} $arrivals {
    foreach transition [dict keys [dict get $sides $side]] {
      if {![dict exists $used arrivals $pin $side $transition]} {
        error "${design}_${corner}_$side.lib: no $transition delay table on $pin, though the flat block has the path"
      }
    }
  }
  return $replaced
}
foreach side {late early} {
  puts "$design ${corner}_$side: [write_model $side] tables from the flat block"
}

# Abstract
# write_abstract_lef draws each layer's obstruction over the block's bounding
# box, which is the extent of its cells, wires and pins and not the die. No
# pin sits on the north edge, so the box stopped at the highest signal wire,
# 1.1 um short of the edge. An obstruction over the die area, made in this
# session only, widens the box to the outline.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.new
}

# Written SDC against the project's
# Each mode's port slacks with the written SDC must equal those of the
# project's SDC, measured by flow/handoff.tcl, to the written precision.
proc compare {mode} {
  global out_dir corner
  set expected [read_port_slacks $out_dir/${mode}_$corner.slack]
  set found [port_slacks]
  write_port_slacks $out_dir/${mode}_${corner}_written.slack $found
  set found [read_port_slacks $out_dir/${mode}_${corner}_written.slack]
  set failed 0
  dict for {port checks} $expected {
    dict for {check slack} $checks {
      set other [dict get $found $port $check]
      if {($slack eq "none") != ($other eq "none") || ($slack ne "none" && abs($slack - $other) > 0.02)} {
        puts "FAIL handoff: $mode $corner $port $check slack $other ps with the written SDC, $slack ps with the project's"
        set failed 1
      }
    }
  }
  if {$failed} {
    exit 1
  }
  puts "PASS handoff: $mode $corner port slacks of the written SDC equal the project's"
}

# The loads were set again after the parasitics, which OpenSTA times wrongly
# until they are read again.
read_sdc $out_dir/func_$corner.sdc
read_spef $final_dir/${design}_$corner.spef
compare func
read_sdc $out_dir/shift_$corner.sdc
compare shift
