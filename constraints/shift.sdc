# quartzite_puc scan shift mode (ps, fF)

# Core clock, shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The history SRAM has only a typical view, which stands in at SS and FF,
# so its own arcs carry 10% either way: its delays 10% shorter for hold and
# 10% longer for setup, and its setup and hold checks both 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Test mode
# Shift mode holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports {in_valid in_data[*] in_credit}]
set_load 6 [get_ports {out_valid out_data[*] out_credit}]
set_load 4 [get_ports {scan_en scan_in[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The links are idle during shift and keep their functional budgets.
set_input_delay {*}$outside -max 375 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 375 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]
set_input_delay {*}$outside -max 470 [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]
set_output_delay {*}$outside -max 470 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# Reset
# rst_n is asserted asynchronously and released through the two-flop
# synchronizer, so it has no clocked budget. The bound keeps its arrival at
# both synchronizer flops within half a functional period, and the hold check
# is dropped because the synchronizer, not the edge, decides the release cycle.
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
