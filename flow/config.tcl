# Flow settings for quartzite_puc on ASAP7, by stage

set design quartzite_puc
# Results repeat at a fixed thread count; two runs of 7 side by side fit the
# machine's 15 cores.
set thread_count 7

# Platform
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set: the ASAP7 platform files are read from \$FLOW_HOME/platforms/asap7"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

proc cell_libs {corner vts} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The SS view is the only one synthesis sees. The SRAM has one typical view,
# which stands in at both corners.
set slow_libs [cell_libs SS {LVT RVT SLVT}]
set fast_libs [cell_libs FF {LVT RVT SLVT}]

# Synthesis
set synth_vt LVT
set synth_libs [cell_libs SS $synth_vt]
set synth_seq_lib $lib_dir/asap7sc7p5t_SEQ_${synth_vt}_SS_nldm_220123.lib
set clock_period_ps 941
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Floorplan
set site asap7sc7p5t
set core_utilization 0.52
set core_aspect 0.5
set core_margin_x 4.32
set core_margin_y 2.16
set outline_grid 2.16
# Regions in placement sites, west to east: the input port and puc_flow,
# lanes 0 to 2, the output port. Each width gives its cells of run 019's
# final database the same density (scripts/region_widths.py).
set region_sites {320 1075 1076 1070 663}
set lanes 3
set macro_halo 2.0
set sync_pattern {*sync_stage*}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 30

# Pins
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set edge_pin_pitch 0.384
set south_pin_pitch 2.304

# Power grid
set rail_width 0.018

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.62
set clone_fanout 32
set clone_inverter INVx2_ASAP7_75t_L
set scan_chains 8
set port_buffer BUFx2_ASAP7_75t_L

# Spare cells
# Every group holds the whole mix. The base grid keeps every register within
# spare_reach of a group, and the control units get groups of their own on
# top, placed by k-means over their registers.
set spare_gates {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_fanout 8
set spare_grid {13 7}
set spare_reach 20.0
set spare_share 0.01
set spare_units {
  {in_port 4 {^u_in_port\.|^in_}}
  {flow 3 {^u_flow\.}}
  {out_port 6 {^u_out_port\.|^out_}}
  {lane0_control 6 {^u_lane\[0\]\.[a-z0-9_]*(advance|valid|slot|item|zero|saturate|read_enable|position|rst)}}
  {lane1_control 6 {^u_lane\[1\]\.[a-z0-9_]*(advance|valid|slot|item|zero|saturate|read_enable|position|rst)}}
  {lane2_control 6 {^u_lane\[2\]\.[a-z0-9_]*(advance|valid|slot|item|zero|saturate|read_enable|position|rst)}}
}
