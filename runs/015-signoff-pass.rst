Run 015: SIGNOFF PASS
=====================

``make signoff SIGNOFF_ARGS=--record RUN=015`` on a clean clone of main,
started at 2a3b680, fast-forwarded to 64a708f before the ECO stage began
and to ee2f12d, whose last commits change only documents, during it. The
commits after 2a3b680 change the ECO and final-timing scripts, the own
stage-slack script, the pending list, the bench's ``test=rare`` and
documents, and nothing that synthesis, floorplan, placement, clock tree or
route read, so every stage ran from the files of ee2f12d. The RTL
is the second freeze, 1636aed. The README reports this run.

.. image:: 015-route.png

The routed block: the six SRAMs (green) on the north edge and the clock
tree in orange. ``015-placement.png`` shows the placement, each cell
coloured by its unit. The lanes stand in columns under their SRAMs, lane
0 in the west, but they are not fenced: lane 1 reaches under lane 0 in
the south and lane 2 under lane 1. The output port is in two patches, its
bypass queue beside the input port that loads it and the rest in the east.

What changed from run 014
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
   * - clock tree
     - local groups of equal count (about 8 registers, halved again when wider than 30 um) under a four-level tree of our own built on the drivers' placed positions, leaves and drivers sized to their arrival at SS
   * - ECO
     - parasitics read before the SDC, as sign-off does, so that the port budgets count from the same register; pass-through only with hold at least 10 ps and no slew violation on the extracted wires, which are repaired first
   * - hand-off
     - SDC per mode and corner with the budgets as numbers, timing models per corner carrying the block's derates, their read-back in a top (``make model-check``)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +5.7 ps at SS with ideal clocks; 39 registers over 31 loads (``u_flow.rst_q`` the largest at 350), 89 clones, at most 32 inputs a register after cloning
   * - clock tree
     - setup +5.3 ps, hold +8.2 ps after repair; skew 44.3 ps and insertion 305.2 ps at SS on the placement estimate
   * - global and detailed route
     - no overflow, 0 router markers; setup +32.8 ps, hold +5.0 ps and no slew violation on the extracted wires
   * - ECO
     - 136 hold buffers to the 10 ps margin, every signal wire routed again, 0 markers (22 minutes)
   * - final
     - setup +29.6 ps, hold +7.2 ps; 99,166 cells, 12,621.4 um2

Sign-off
--------

``SIGNOFF PASS quartzite_puc: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. The clone has no copy of the
locked limits beside it, so ``lock`` had nothing to compare there. The
``--release`` run on the same build from the repository, where the lock
is in place, is recorded in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - setup slack at SS
     - +18.7 ps
     - +29.6 ps
   * - hold slack at FF, both modes
     - +5.0 ps
     - +7.2 ps
   * - worst slew (SS, limit 320 ps)
     - 339 ps (failed)
     - 292 ps
   * - clock slew at TT
     - 33.7 ps
     - 35.6 ps
   * - port skew at SS
     - 12.8 ps
     - 11.9 ps
   * - static IR drop, VSS and VDD
     - 0.57%, 0.58%
     - 0.57%, 0.58%
   * - power at TT
     - 93.6 mW
     - 93.2 mW
   * - clock skew and insertion at SS (own check, SPEF)
     - 36.1 ps, 299.8 ps
     - 43.3 ps, 281.7 ps
   * - clock skew and insertion at FF
     - 25.4 ps, 182.7 ps
     - 28.4 ps, 177.0 ps
   * - worst loop stage and out stage, setup at SS (own check)
     - loop6 +27.1 ps, out1 +282.8 ps
     - loop6 +29.6 ps, out1 +301.7 ps

``015-stage-slack.txt`` is the own stage-slack report of this run and
``015-worst-paths.txt`` the worst path of each of sign-off's setup and
hold reports in functional mode. The worst setup path at SS runs in lane 1 from ``loop5_fraction[19]``
through the log2 stage's c2 product to ``u_log2.loop6_c2_carry[23]``
(+29.6 ps), with the capture clock 97 ps later at its gate clone than the
launch. The worst hold path at FF, in both modes, is the scan input of
``u_lane[2].loop7_valid`` from ``loop6_valid`` through one hold buffer
(+7.2 ps), the two registers being under different clones of the
``loop4`` gate. The ECO read the same hold (+7.2 ps in the final stage).

Every own check passed except the clock check at SS, whose skew of
43.3 ps is over the plan's 30 ps; insertion, at 281.7 ps, is now within
300 ps. The timing models read back within 2 ps of the flat block at both
corners, and the FF models read at SS failed as they must. The old tree
on the same netlist (run 014) read 36.1 ps of skew and 299.8 ps of
insertion, so the new tree bought insertion and not skew on this
placement, although it took the clock-tree stage's skew from 49.3 to
41.7 ps on run 013's placement.
