# Core outline from the scan-swapped netlist, rows and tracks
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

# Taps come as two end caps a row and one tap every two tap distances,
# staggered between rows.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set row_height [expr {[[$tap getSite] getHeight] / double($dbu)}]
set area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set width [expr {sqrt($area / $core_aspect)}]
  set rows [expr {$width * $core_aspect / $row_height}]
  set taps [expr {$rows * (2 + $width / (2.0 * $tap_distance))}]
  set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}

# Height on the 2.16 um grid keeps the north edge on both the row grid and
# the M4 track grid of the macro pins; the width then takes up the rounding.
set height [expr {$outline_grid * round(sqrt($area * $core_aspect) / $outline_grid)}]
set width_grid [expr {4 * 0.054}]
set width [expr {$width_grid * round($area / $height / $width_grid)}]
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
