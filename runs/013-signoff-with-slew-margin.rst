Run 013: the route stage with a slew margin, and sign-off
=========================================================

This run continues run 012 on a copy of its clone. The copy was
fast-forwarded to 6201757, whose only change to the flow is the route
stage's slew repair 10% under the limit, and ``make handoff`` rebuilt the
stages from the route on; synthesis, floorplan, placement and clock tree
are run 012's, from the RTL frozen at 623f7af. ``make signoff-checks
SIGNOFF_ARGS=--record`` then ran the ``signoff`` command and the own
checks, and wrote ``runs/signoff.csv``. The README reports this run.

.. image:: 013-route.png

The picture is the routed block: the six SRAMs (green) along the north
edge, the clock tree in orange. ``013-placement.png`` is the placement of
run 012 that this run starts from, each cell coloured by its unit. The
lanes stand in columns under their own SRAMs, lane 0 in the west. The
western patch of the output port is its bypass queue, which the input port
loads with configuration beats from the head of its FIFO; the queue's 130
bits reach the output FIFO in the east a cycle later. The placer has no
soft region, so the lanes are not fenced (run 009).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route and repair
     - the repair round after the reroute: -46.5 ps and 58 slew violations, then +5.0 ps and none
   * - detailed route
     - 0 router markers
   * - ECO
     - setup +10.8 ps, hold +6.6 ps with the flow's extraction, nothing to repair
   * - final
     - 100,095 cells placed, 12,716.3 um2, 55.8% of the core with taps and macros

Sign-off
--------

SIGNOFF FAIL with 26 checks passed and rtl failed, as in run 012::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 7299 of 9879 registers' next states differ from the RTL

The slew that failed run 012 at FF (331 ps) is now 281 ps at worst. The
rtl rows went to ``signoff/pending`` (e73a664) with the cause found in run
012: registers that the comparison cannot pair, among them the due line's
first five stages and the input port's equal record of the last five
sampled beats. A second whole ``signoff`` run on the same build with that
list (commit e73a664, into ``build/signoff_open``) gave::

   OPEN  rtl          4 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN quartzite_puc (not signed off): 27 passed; open: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (four lanes)
     - run 012
     - run 013
   * - setup slack at SS
     - +37.3 ps
     - +13.4 ps
     - +10.8 ps
   * - hold slack at FF
     - +2.9 ps
     - +1.8 ps
     - +1.6 ps
   * - worst slew at FF
     - under 320 ps
     - 331 ps
     - 281 ps
   * - clock-pin slew at TT
     - 63.1 ps
     - 36.6 ps
     - 36.5 ps
   * - port skew at SS
     - not recorded
     - 30.3 ps
     - 30.6 ps (at most 47.1)
   * - static drop, VSS and VDD
     - 2.27% and 2.19%
     - 0.57% and 0.60%
     - 0.57% and 0.60%
   * - power at the workload, TT
     - 122.2 mW
     - 94.1 mW
     - 94.1 mW
   * - clock skew and insertion at SS, own check
     - 93.4 and 377.5 ps
     - 53.3 and 315.0 ps
     - 53.5 and 314.8 ps

Hold at FF is the thinnest margin. The ECO repairs hold to 10 ps with the
flow's own extraction, which read 6.6 ps here against sign-off's 1.6 ps.

Own checks
----------

Stage slack (every loop and out stage positive at SS), register fan-out
(at most 32), SLVT share (0.0%), utilization (52.06% at the start), the
floorplan targets (76 items), router markers (none), the scan shift
simulation of the routed netlist (8 chains of 1,212 flops over 1,468 shift
cycles) and the four-state simulation passed, and each script failed on
its bad input as it must. The clock check failed at SS with 53.5 ps of skew
and 314.8 ps of insertion against the plan's 30 and 300 ps, and passed at
FF.
