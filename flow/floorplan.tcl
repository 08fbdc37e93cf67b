# Netlist into the database, synthesis buffers out
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_verilog $::env(NETLIST)
link_design $design

# Synthesis buffers were placed without wires in view. Repair puts back
# what placement needs.
remove_buffers

write_db $out_dir/1_netlist.odb
