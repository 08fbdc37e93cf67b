# Timing repair with the tree in place
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_macro_clock.odb

# Port budgets count from the tree's mean arrival, so the SDC is read again
# with the tree built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl
estimate_parasitics -placement

# Register clock pins hung far from their driver
# Such a pin gets a buffer of its own beside it, so the long wire from the
# driver ends on one small input pin. A buffer beside the driver would still
# drive the long wire to the far pin.
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max_rise] > $clock_sink_slew} {
    lappend slow_clock_pins $pin
  }
}
set index 0
foreach pin $slow_clock_pins {
  set net [get_nets -of_objects $pin]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  puts [format "clock pin %s at %.1f ps, buffered" [get_full_name $pin] [get_property $pin slew_max_rise]]
  insert_buffer -buffer_cell $clock_sink_buffer -net [get_full_name $net] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name clock_sink_buffer_$index -net_name clock_sink_net_$index
  incr index
}
puts "[llength $slow_clock_pins] register clock pins over $clock_sink_slew ps at SS"
estimate_parasitics -placement

# scan_en buffer tree
# Each SDC holds scan_en constant, so repair would leave its net (every
# scan flop and clock gate) on the input port. It is freed for this
# repair. Its setup at the functional period is not a real path, because
# the enable only changes around shift at 10 ns, so setup repair runs with
# the functional case analysis back in place.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup at SS
# RVT and SLVT are open to repair from here on.
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold at FF, shift paths included
# scan_en is freed again, so the SI paths of shift mode are repaired with
# the functional ones. SLVT is kept out of hold buffers.
unset_case_analysis [get_ports scan_en]
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $hold_margin -verbose
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use
set_case_analysis 0 [get_ports scan_en]

global_connect
assign_regions
detailed_placement
mirror_cells
check_placement -verbose
write_db $out_dir/3_repair.odb

estimate_parasitics -placement
set timing_note "after the tree and repair: setup at SS, hold at FF, clocks propagated, placement parasitics"
source flow/timing_summary.tcl
