# Fill, views and extraction of the routed block
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(ROUTE_DB)

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v

# Extraction
# The platform gives M8 and M9 no resistance. They carry only the grid, but
# extraction and the grid analysis read them, so the rule deck's values go in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The kit has one RC corner, so both files hold the same nominal RC. They
# are written apart so that every reader names its corner.
write_spef $out_dir/${design}_slow.spef
write_spef $out_dir/${design}_fast.spef
