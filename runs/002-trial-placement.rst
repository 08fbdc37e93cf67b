Run 002: placement of the carry-save lane
=========================================

Run 001 missed setup by up to 661 ps in the Horner, table and product
stages. The lane was then rebuilt with carry-save partial-product trees and
one rounding adder per stage (commit 824574b), and this run repeats
``make ci-flow`` from an empty ``build/`` on commit 557fffa. The flow
scripts and constraints are those of run 001.

.. image:: 002-trial-placement.png

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 001 (09823d0)
     - run 002 (557fffa)
   * - cells after synthesis
     - 107,011
     - 118,562
   * - flops
     - 9,213
     - 10,913
   * - core
     - 246.456 x 123.120 um
     - 253.368 x 125.280 um
   * - starting utilization
     - 52.1%
     - 52.1%
   * - timing-driven repair in global placement
     - +21.8% area
     - +2.4% area
   * - cells after placement repair
     - 130,781 (15,717 um2)
     - 116,844 (14,443 um2)
   * - setup WNS at SS
     - -660.7 ps
     - -34.7 ps
   * - setup TNS at SS
     - -284.4 ns
     - -0.127 ns
   * - hold WNS at FF, before repair
     - -9.7 ps
     - -12.5 ps
   * - registers cloned
     - 75 (126 clones)
     - 44 (114 clones)
   * - scan chains
     - 8 x 1,167 to 1,168
     - 8 x 1,378 to 1,379
   * - early sign-off
     - PARTIAL, nothing failed
     - PARTIAL, nothing failed

Setup now meets the -47 ps goal for placement. Every stage but loop0 has
positive slack, the least being entry2 (54 ps) and loop14 (58 ps). The worst
path runs 17 cells from the bin-0 flag to the exp2 operand sum::

   Startpoint: u_lane[0].entry0_first$_DFF_P__clone1
   Endpoint: u_lane[0].u_exp2.loop0_s1_sum[30]$_DFF_P_
                   14.2    0.1  924.6 v u_lane[0].u_exp2.loop0_s1_sum[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         -28.0  913.0   clock uncertainty
                         -23.1  889.9   library setup time
                               -34.7   slack (VIOLATED)

The carry-save lane has 18% more flops and 11% more cells after synthesis,
but far less repair in placement, so it ends smaller. The block is still
2.3 times the planned 50,000 cells.

Stage times on the shared machine were 207 s for synthesis, 183 s for the
floorplan and 677 s for placement and its checks, about 20 minutes with the
early sign-off.

Not run or not met
------------------

The clock tree, routing, hold repair, IR drop and DRC are not run. The early
sign-off read a copy of the sign-off configuration with the port entries
listed in run 001, and the flow's own constraint check covers the functional
mode only, as in run 001.
