Run 008: make signoff on the RTL proposed for freeze
====================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit c48a05b, whose RTL (1b9a12d) keeps the FIFO select copies as flat
vectors. Before its sign-off step the clone was fast-forwarded to 4c6d4b1,
which changes only ``signoff/pending`` and the run records, so no stage of
the flow was affected. It wrote ``runs/signoff.csv``.

.. image:: 008-route.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 118,972 cells, 11,009 flops
     - 3 min
   * - floorplan
     - core 250.776 x 127.440 um at 52.1% starting utilization
     - 2 min
   * - placement (ideal clocks)
     - setup +0.2 ps, hold -12.5 ps before repair; 58 registers cloned (123 clones)
     - 9 min
   * - clock tree and repair
     - five clock pins buffered (70 to 113 ps); setup +18.0 ps, hold +7.2 ps
     - 9 min
   * - global route and repair
     - 0 overflow, 16.6% usage; setup -0.7 ps, hold +6.8 ps
     - 13 min
   * - detailed route
     - 0 router markers
     - 23 min
   * - ECO
     - setup +39.1 ps, hold -2.7 ps before; 16 hold buffers, full reroute, 0 markers
     - 30 min
   * - fill, extraction, views, GDS, hand-off
     - setup +37.3 ps at SS, hold +5.3 ps at FF (the flow's own extraction)
     - 7 min

Sign-off
--------

The verdict was SIGNOFF FAIL with 26 checks passed. After the two misses
below were added to ``signoff/pending`` (commit 6d6f830), a second whole
``signoff`` run on the same build gave SIGNOFF OPEN with 27 checks passed,
the record among them. The rtl check passed
for the first time (every register and macro input proved), as did hold in
both modes and every electrical item. Two checks failed on their figures::

   fail slew/func/TT: 63.124 ps (at most 60), u_lane[3].entry0_first$_DFF_P__clone7/CLK; 1 of 11132 pins over
   fail drop/VDD: 2.19 % (at most 2), 15.3 mV at u_lane[1].u_history.g_bank[0].u_sram.u_macro (77.242, 112.944)
   fail drop/VSS: 2.2727 % (at most 2), 15.9 mV at u_lane[1].u_history.g_bank[0].u_sram.u_macro (77.242, 112.56)

The slow clock pin read 112.5 ps after the tree, the worst of five that got
a buffer. The buffer is placed beside the tree buffer that drives the pin,
so it still drives the long wire to this far clone; placing it nearer the
sink is the fix. The drop at lane 1's first SRAM is worse than run 007's
2.07% at a clock buffer, although the grid is the same, so the grid has
little margin anywhere. Placement-stage analyses on run 007's placed block,
with OpenROAD's own solver and a default activity, gave a worst VSS drop of
4.54% with the grid of this run and 2.52% with the core's M5 straps at
2.7 um pitch. That grid change has not been run through the flow.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 007
     - run 008
   * - setup slack, worst mode and corner
     - +33.3 ps
     - +37.3 ps
   * - hold slack, worst mode and corner
     - +3.7 ps
     - +2.9 ps
   * - clock slew at TT
     - 50.1 ps
     - 63.1 ps
   * - static drop, worst rail
     - 2.07% (VSS)
     - 2.27% (VSS)
   * - power at the workload, TT
     - 121.0 mW
     - 122.2 mW
   * - cells placed
     - 124,331
     - 125,306

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - per-stage setup slack at SS
     - pass, least loop0 +37.3 ps
   * - register fan-out
     - pass, at most 32
   * - SLVT share
     - pass, 0.0%
   * - utilization
     - pass, 52.10% at the start, 55.89% final
   * - clock skew and insertion at SS
     - fail, 93.4 ps and 377.5 ps (plan 30 and 300); FF passes with 58.9 ps and 225.5 ps
   * - SRAM clock pins at FF
     - 27 to 51 ps ahead of their lane's mean
   * - scan shift, 8 chains on the routed netlist
     - pass, 11,130 flops, 1,648 shift cycles
   * - four-state simulation
     - pass
   * - floorplan and scan targets, placed block
     - pass, 87 items
   * - bad inputs
     - pass, all 8 fail as they must

The target ended with ``sign-off failed: signoff signoff check-clock`` (the
command's exit status and its verdict line are judged apart) after 2 hours
22 minutes on 8 threads, part of it beside run 007 and a CI run.
