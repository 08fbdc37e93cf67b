Run 016: first build with spare cells
=====================================

``make signoff SIGNOFF_ARGS=--record RUN=016`` on a clean clone of main at
f6a7b4b, the first commit with spare cells in the place stage. The RTL is
the second freeze, 1636aed. The hand-off scripts of release 1.1 were not
in it yet.

What changed from run 015
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
   * - placement
     - spare flops (one per group, 122 groups) after cloning and before stitching, as sinks of ``clk`` with ``scan_en`` on their enable and D tied; spare gates after the tie repair, dont_touch with their tie cells and tie nets; the spare report after legalization

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +5.7 ps at SS with ideal clocks, as in run 015; 1,342 spares, 1.39% of the placed cells, every register within 14.8 um of a whole group; 9,811 flops in 8 chains
   * - clock tree
     - skew 41.8 ps and insertion 305.3 ps at SS on the placement estimate (run 015: 44.3 and 305.2 ps)
   * - global and detailed route
     - setup +5.0 ps, hold +4.5 ps on estimated wires, 0 router markers
   * - ECO
     - setup +25.0 ps, hold +5.6 ps and no slew violation on the extracted wires before it; 81 hold buffers, every signal wire routed again, 0 markers
   * - final
     - setup +15.3 ps, hold +3.3 ps; 101,414 cells, 12,849.3 um2

Sign-off
--------

``SIGNOFF FAIL quartzite_puc (not signed off): 26 passed; failed:
electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``. Setup +15.3 ps at SS and hold +3.3 ps at FF in both
modes; ``structure``, ``equiv``, ``rtl`` and ``gatesim`` passed with the
spares in, and said nothing about them. Power 93.7 mW at TT, IR drop
0.58%, clock skew (sign-off's figure) 34.7 ps.

``electrical`` failed on 50 pins of one net at SS and TT (52 at FF): the
75 loads of ``net4659``, driven by a BUFx10 that placement's repair had
added, read 365 ps at SS against the 320 ps limit. On the routed block
before the ECO the same net read 307 ps with 20.2 fF of wire, and after
the ECO's second route 365 ps with 21.0 fF, so the ECO, which repaired
slew only where the limit was already broken, passed it on. The ECO now
repairs every net to 20% under the limit before it routes again
(5dcfb85).

Own checks
----------

The clock check failed at SS (skew 38.6 ps, insertion 288.0 ps; FF 24.8
and 179.4 ps pass). The scan shift simulation passed on all 8 chains
(9,811 flops, the 122 spare flops among them, 1,483 shift cycles), and
the four-state run, stage slack, fan-out, SLVT, utilization, floorplan and
router checks passed.

Two own checks failed on their own faults, not the block's. The spare
report failed every spare flop with "SE is not on scan_en": it compared
the enable's net with the port's, and on the final netlist ``scan_en``
reaches the flops through the repair's buffers. It now traces the enable
and the clock back through buffers to their ports (698e44a), and passes
on this run's final database. ``check-bad-inputs`` crashed making its
missing-type case, because odb will not remove a dont_touch cell or take
it off a dont_touch net; the case now clears both first.

ECO rebuilt for the views
-------------------------

The ECO, final and hand-off stages were then run again with 5dcfb85 in a
build of its own that holds this run's synthesis to route. The ECO's
repair added 25 buffers on 14 nets and 81 hold buffers. Final: setup
+13.5 ps, hold +3.1 ps, worst slew 253 ps at SS and 235 ps at FF. Its
abstract, Liberty models and manifest (named run 016) are the views
committed under ``views/`` (488bf52), which the release run compares with
its own build.
