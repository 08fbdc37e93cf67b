# Clock tree from the south clk pin
source flow/load.tcl
source flow/backend.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(PLACE_DB)
read_sdc constraints/func.sdc
source flow/rc.tcl

# SRAM clock pins off the tree
# The tree builder puts every macro on a macro tree of its own, clocked well
# ahead of the flops. The pins are taken off here and hung on the register
# tree by macro_clock.tcl once it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $term disconnect
  }
}

repair_clock_inverters

# Root nets keep the default rule, because the tree's NDR stops repair_timing
# later with ODB-0445.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk

write_db $out_dir/1_tree.odb
