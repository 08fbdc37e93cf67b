# Taps and power grid
source flow/load.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/6_pins.odb

# Taps
# Rows are cut around each macro and its halo first, so no short row is
# left between back-to-back macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 and M2 rails, then M5 to M9 straps with the block's power pins on M9.
# M7 carries almost no signal wire and M8 and M9 none, so their straps come
# at half the pitch of the four-lane grid, and an SRAM's current no longer
# runs sideways along M6 to a far M7 strap. M5 at 2.7 um keeps the thin
# rails short at clock gates and buffers.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own keep the V6 and V8 arrays at the
# rule deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps across each macro pick up the SRAM's M4 rails and join the core
# grid's M6. The grid keeps no halo, because with the placement halo the
# core M5 strap beside a macro could be dropped on one net.
define_pdn_grid -name sram -macro -cells $macro_master -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply pin must be on its net and every net whole.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/quartzite_puc.odb
