# Detailed route
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/1_global.odb
if {![grt::have_routes]} {
  error "1_global.odb has no global routes"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check can only
# come out clean. It is run to show that.
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/2_detail.odb
