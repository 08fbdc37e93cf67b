include = "signoff/quartzite_puc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/quartzite_puc.v"
odb = "build/final/quartzite_puc.odb"
gds = "build/final/quartzite_puc.gds"

# history SRAM: the kit ships only a typical view, used at every corner
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in the layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

# the outside reset enters through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through puc_reset_sync"

# The limits budget the link ports in func and the scan ports in shift.
# The other mode of each port group gets the same budgets as its own
# interface, so no port is left without a delay, driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# the clock and the reset come from a BUFx2 outside the block
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

# The limits cap latency and group time; the bench must also show them
# exactly, since the flag of release 1.2 changes neither.
[[goal]]
figure = "bench_latency_cycles"
min = 20

[[goal]]
figure = "bench_group_cycles"
min = 16384

# hand-off views that a top integrates against, committed under views/ by make views
[[rebuilt]]
committed = "views/quartzite_puc.lef"
built = "build/handoff/quartzite_puc.lef"

[[rebuilt]]
committed = "views/quartzite_puc_slow_late.lib"
built = "build/handoff/quartzite_puc_slow_late.lib"

[[rebuilt]]
committed = "views/quartzite_puc_slow_early.lib"
built = "build/handoff/quartzite_puc_slow_early.lib"

[[rebuilt]]
committed = "views/quartzite_puc_fast_late.lib"
built = "build/handoff/quartzite_puc_fast_late.lib"

[[rebuilt]]
committed = "views/quartzite_puc_fast_early.lib"
built = "build/handoff/quartzite_puc_fast_early.lib"
