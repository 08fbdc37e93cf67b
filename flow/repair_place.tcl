# Port buffers, repair on placement estimates and the tie repair
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/4_stitch.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# Port buffers
# buffer_ports leaves out clk, a clock, and scan_en, which the SDC holds by case
# analysis. Hold repair used to buffer most other inputs by chance, but not
# rst_n.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Clones, chain ends and port buffers need their supplies.
global_connect

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

write_db $out_dir/5_repair.odb
