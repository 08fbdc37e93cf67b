# Legalization and the placement timing report
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/6_spare_gates.odb
read_sdc constraints/func.sdc
source flow/rc.tcl

# Spare gates need their supplies.
global_connect

assign_regions
detailed_placement
mirror_cells
check_placement -verbose
global_connect

write_db $out_dir/7_detail.odb

# Timing at SS with ideal clocks
estimate_parasitics -placement
source flow/timing_report.tcl
