Run 012: make signoff at three lanes
====================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 9ab9193, which names the SRAM clock taps' nets apart from their
buffers (run 011). Before its route stage started, the clone was
fast-forwarded to ad1e99d, whose only change to the flow is the route
stage's repair rounds that keep every buffer and repair slew. Every stage
ran once, on 8 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 96,924 cells, 9,602 flops
   * - floorplan
     - core 227.016 x 114.480 um at 52.0% starting utilization
   * - placement (ideal clocks)
     - setup +32.2 ps, hold -12.2 ps before repair
   * - clock tree and repair
     - 1,159 local drivers on clk; setup +8.4 ps, hold -2.5 ps at FF before routing
   * - global route and repair
     - one more round after the reroute: -46.5 ps and 60 slew violations, then +5.5 ps and none; 0 overflow
   * - detailed route
     - 0 router markers
   * - ECO
     - setup +13.4 ps, hold +6.9 ps with the flow's extraction, nothing to repair

Sign-off
--------

SIGNOFF FAIL with 25 checks passed. Setup and hold passed in both modes
at every corner (+13.4 ps at SS, +1.8 ps at FF). The netlist checks that
run 011 could not read now ran: equiv proved the final netlist equal to the
synthesized one, gatesim passed every bench run on both netlists, and
structure and crossings passed, so the cloned clock gates are sound. The
static drop was 0.57% on VSS and 0.60% on VDD, power 94.1 mW at TT on the
workload, clock-pin slew 36.6 ps at TT. Two checks failed::

   fail slew/func/FF: 11 pins over; worst _165564_/B 0.3311 ns (at most 0.32)
   fail registers: 7299 of 9879 registers' next states differ from the RTL
   note: 110 registers of the RTL have no partner: u_out_port.due_line[4], ...
   note: 132 registers of the final netlist have no partner: u_flow.item_lanes[1], ...

The slew is a repair buffer (``place5029``, BUFx10, 64 loads) whose net
read 316 ps at SS, under the limit the flow's repair judges, and 331 ps at
FF. The route stage's slew repair keeps 10% under the limit since 6201757
(run 013).

The rtl check could not pair 110 registers of the RTL and 132 of the
netlist, and every register whose next state depends on an unpaired one
is reported as different. Among the unpaired ones are the first five stages
of the due line, which equal the input port's record of the last five
sampled beats (``recent``), so synthesis keeps one of the two, and the flow
unit's registers that drive its outputs (``advance``, ``item_lanes``,
``slot``). The four-lane RTL paired every register in run 008. The cure is
in the RTL (no two registers equal, the due line's first stages shared with
the input port), which means a new RTL freeze and a whole new run; it is
open.

Own checks
----------

Stage slack (every loop and out stage positive at SS), register fan-out
(at most 32), SLVT share (0.0%), utilization (52.06% at the start), the
floorplan targets (76 items), router markers (none), the scan shift
simulation of the routed netlist (8 chains of 1,212 flops over 1,468 shift
cycles) and the four-state simulation passed, and each script failed on
its bad input as it must. The clock check failed at SS with 53.3 ps of skew
and 315.0 ps of insertion against the plan's 30 and 300 ps, and passed at
FF. The target ended with ``sign-off failed: signoff signoff check-clock``.
