# Timing-driven global placement
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(FLOORPLAN_DB)
read_sdc constraints/func.sdc
source flow/rc.tcl

# Repair and synthesis stay LVT here. RVT and SLVT are for later repair.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $out_dir/1_global.odb
