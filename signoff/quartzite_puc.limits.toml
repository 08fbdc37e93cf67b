# Quartzite-PUC sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each history SRAM is taken as 1.5 mW for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 1.5

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west interface, abutting the histogram readout
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# east interface, across a channel from the peak detector
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput: a group every 16,384 cycles with neither link pausing
[[goal]]
figure = "bench_group_cycles"
max = 16384

# fixed bin latency, port registers included
[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline fixed at RTL freeze: die 235.656 x 118.800 um, 2:1, from 52%
# starting utilization on the scan-swapped netlist with taps and macros
[[goal]]
figure = "die_area_um2"
max = 27996
