# Core outline, rows and tracks
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized from the netlist of the first three-lane freeze
# (52% starting utilization, height on the 2.16 um grid of rows and M4
# tracks) and is kept for every later netlist, because it is one of the
# specification's goals.
set width 227.016
set height 114.480

# Taps come as two end caps a row and one tap every two tap distances,
# staggered between rows.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set row_height [expr {[[$tap getSite] getHeight] / double($dbu)}]
set rows [expr {$height / $row_height}]
set taps [expr {$rows * (2 + $width / (2.0 * $tap_distance))}]

# The west and east margins are twice the north and south ones, so the die
# keeps the core's 2:1.
set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]
source $tracks_tcl

set file [open $out_dir/outline.txt w]
puts $file [format "cell area (scan-swapped)   %9.1f um2" $cell_area]
puts $file [format "macro area                 %9.1f um2" $macro_area]
puts $file [format "tap area (estimate)        %9.1f um2" [expr {$taps * $tap_area}]]
puts $file [format "core                       %9.3f x %.3f um" $width $height]
puts $file [format "die                        %9.3f x %.3f um" $die_width $die_height]
puts $file [format "starting utilization       %9.1f %%" [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
close $file
puts [exec cat $out_dir/outline.txt]

write_db $out_dir/3_outline.odb
