# Back-end settings for quartzite_puc, by stage. The front end's settings
# are in config.tcl, which this file follows.

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The sinks of the tree are the local clock drivers, clustered 10 within
# 30 um.
set clock_cluster_size 10
set clock_cluster_diameter 30
# 1 puts a delay cell ahead of every local driver and one first-level branch
# on each region, the fourth attempt at the skew target (run 020: 25.9 ps
# at the tree stage, 71.2 ps after repair, insertion over 300 ps). The
# third attempt's tree (0) is the default.
set clock_delay_cells 0

# A register clock pin slower than this at SS with placement parasitics
# gets a buffer of its own. The limit is the specification's TT bound.
set clock_sink_slew 60.0
set clock_sink_buffer BUFx4_ASAP7_75t_L

# SRAM clock branch
# The pins lead the lane's registers by this much at FF, which covers the
# SRAM's own hold time of 50 ps with the SDC's 10% derate on its checks.
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 55.0

# Repair after the tree (ps)
# The hold margin covers the few ps by which routed and extracted hold came
# out worse than the placement estimate on this kit.
set setup_margin 5
set hold_margin 10

# Routing
# The platform's own 0.25 on every signal layer
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_end_iteration 64
# Hold repair at global route keeps this much (ps) after the last reroute.
# Detailed routing moved hold at FF by about 1 ps on run 019, while setup
# repair and rerouting took 5.5 ps after the repair.
set route_hold_margin 12
# Setup at global route keeps this much (ps). On run 020 the pending
# configuration's paths between the two port strips read +5.4 ps at global
# route and -22.8 ps routed and extracted.
set route_setup_margin 30
# Slew at global route keeps this much (%) under the limit. A 10% margin
# left 27 slew misses on the routed block of run 020, and the ECO's slew
# repair put a BUFx2 on a 147 um wire of the pending configuration's path.
set route_slew_margin 20

# Final
# Fill comes in every flavour in use, because the filler placer matches
# each gap's implant (DPL-0050 otherwise). The kit's decap cells are not
# used, as in the platform's own fill list.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO on the routed block (ps)
set eco_hold_margin 12
set eco_hold_pass 8
# Routes of the touched nets; a marker's held nets join the next one.
set eco_route_attempts 6
