# Abstract and timing model of the block at one corner
# Each corner gets a session of its own, because with both loaded the fast
# model takes the slow clock-to-output.
source flow/config.tcl
source flow/backend.tcl
set_thread_count $thread_count
suppress_message STA 1111
suppress_message STA 1212
set out_dir $::env(OUT_DIR)
set final_dir $::env(FINAL_DIR)
set corner $::env(CORNER)

foreach lib [list {*}[expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_lib] {
  read_liberty $lib
}
read_db $final_dir/$design.odb

# The model is written without the driving cells. write_timing_model counts
# the clock port's driver into every arc, and the top supplies its own.
set sdc $out_dir/func_model.sdc
set source [open constraints/func.sdc]
set target [open $sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $sdc
read_spef $final_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.new
}
