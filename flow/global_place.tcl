# Timing-driven global placement
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(FLOORPLAN_DB)
read_sdc constraints/func.sdc
source flow/rc.tcl

# Repair and synthesis stay LVT here. RVT and SLVT are for later repair.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# Blockages off during placement
# The placer subtracts every blockage of the core from each region's free
# area, wherever it stands, so the west strip read -388% and the east strip
# 133% (GPL-0301). The macro halos and lane gaps are put back before
# legalization.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Timing-driven iterations are kept virtual. Buffers that the placer keeps
# from its own repair join no region and were dumped on the west strip's
# edge, 130 um from their lane-2 drivers and loads.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
puts "[llength $blockages] blockages put back"

write_db $out_dir/1_global.odb
