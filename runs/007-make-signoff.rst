Run 007: make signoff to a full verdict
=======================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit e7f74c2, the first to go through every stage under ``make``: the flow
from synthesis to GDS and hand-off views, the ``signoff`` command in both
modes at every corner, and the own checks. Its RTL keeps the FIFO select
copies as packed two-dimensional arrays, which Icarus cannot compile, so
commit 1b9a12d rewrote them as flat vectors and run 008 repeats the target
on that RTL.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 118,456 cells
     - 2 min
   * - placement (ideal clocks)
     - setup +18.6 ps, hold -11.5 ps before repair; 63 registers cloned
     - 6 min
   * - clock tree and repair
     - six clock pins buffered (63 to 83 ps); setup +14.3 ps, hold -1.3 ps
     - 8 min
   * - global route and repair
     - 0 overflow; setup +0.4 ps after the second setup repair (-30.6 ps in run 006)
     - 12 min
   * - detailed route
     - 0 router markers
     - 20 min
   * - ECO
     - setup +21.0 ps, hold -0.6 ps before; 4 hold buffers, full reroute, 0 markers
     - 29 min
   * - fill, extraction, views, GDS, hand-off
     - setup +33.3 ps at SS, hold +1.7 ps at FF (the flow's own extraction)
     - 7 min

Sign-off
--------

The verdict was SIGNOFF FAIL, because ``signoff/pending`` still held rows for
checks that now pass (rtl, port buffers, hold in both modes, clock slew in
both modes, record). Each of those was reported as "nothing fails under the
pending row", and the rows were removed after the run. Apart from them, 23
checks passed, and one failed on its own figure::

   OPEN  ir  fail drop/VSS: 2.0654 % (at most 2), 14.5 mV at clkbuf_2_3_0_u_lane[2].clk_loop8 (188.514, 91.8)

The macros no longer carry the worst drop (run 005 had 2.06% at lane 2's
east SRAM). It has moved to a clock buffer in lane 2, so the core grid is
now the limit.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 005
     - run 007
   * - setup slack, worst mode and corner
     - +30.1 ps
     - +33.3 ps
   * - hold slack, worst mode and corner
     - -0.7 ps
     - +3.7 ps
   * - clock slew at TT
     - 76.6 ps
     - 50.1 ps
   * - register next states differing from the RTL
     - 10,575
     - 0
   * - ports without a buffer
     - 1 (rst_n)
     - 0
   * - static drop on VSS
     - 2.06%
     - 2.07%
   * - power at the workload
     - 120.6 mW
     - 121.0 mW

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - per-stage setup slack at SS
     - pass, least loop0 +36.0 ps
   * - register fan-out
     - pass, at most 32
   * - SLVT share
     - pass, 0.0%
   * - utilization
     - pass, 52.10% at the start, 55.75% final
   * - clock skew and insertion at SS
     - fail, 106.9 ps and 391.8 ps (plan 30 and 300); FF passes
   * - scan shift, 8 chains on the routed netlist
     - pass, 11,138 flops, 1,649 shift cycles
   * - four-state simulation
     - fail, Icarus cannot compile the RTL of this commit
   * - bad inputs
     - 7 of 8 fail as they must; the four-state case could not compile either

The target ended with ``sign-off failed: signoff check-clock check-xprop
check-bad-inputs`` after 2 hours 12 minutes on 8 threads, while other runs
shared the machine.
