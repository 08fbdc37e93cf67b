# Synthesis of quartzite_puc (yosys -c)
yosys -import
source flow/config.tcl

set out_dir $::env(OUT_DIR)
set rtl $::env(RTL_FILES)

# One unit alone, for the size table of the specification
if {[info exists ::env(SYNTH_TOP)]} {
  set design $::env(SYNTH_TOP)
}

# Cell and macro views
foreach lib [concat $synth_libs [list $macro_lib]] {
  read_liberty -lib $lib
}

# Elaborate
read_slang -j $thread_count --top $design {*}$rtl
hierarchy -check -top $design

# Register names
# Flops are named after the bits they drive, so the stage prefixes
# (loopN_, entryN_, outN_) and the synchronizer's sync_stage reach the
# database. A mark on each register's own wire keeps it ahead of a port
# alias (rst_sync_n, say) when nets merge.
setattr -set register_name 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

# -nordff keeps each table lookup's output register out of the ROM's read
# port, where it would lose its stage name.
synth -top $design -flatten -booth -nordff -noabc
opt_clean -purge

splitnets
yosys rename -wire t:*DFF*

# Flops, with the scan-less DFFHQx4 kept out
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_seq_lib {*}$dont_use_args
opt

# Logic, mapped for delay at SS against the clock
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc.script -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
tee -o $out_dir/check.txt check -assert -mapped
set stat_args $liberty_args
lappend stat_args -liberty $macro_lib
tee -o $out_dir/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# Summary against the planned size
set cells 0
set flops 0
set area 0.0
set file [open $out_dir/stat.txt r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([0-9]+)\s+\S+\s+cells$} $line -> count]} {
    set cells $count
  } elseif {[regexp {^\s*([0-9]+)\s+\S+\s+(DFF|SDF)\S+} $line -> count]} {
    incr flops $count
  } elseif {[regexp {Chip area for module .*: ([0-9.]+)} $line -> value]} {
    set area $value
  }
}
close $file
if {$cells == 0 || $flops == 0 || $area == 0.0} {
  error "stat.txt gave no cell, flop or area count"
}
set file [open $out_dir/summary.txt w]
puts $file [format "cells %d (planned 50000, %+.1f%%)" $cells [expr {100.0 * ($cells - 50000) / 50000}]]
puts $file [format "flops %d (planned 8000)" $flops]
puts $file [format "area %.1f um2, macros included" $area]
close $file
