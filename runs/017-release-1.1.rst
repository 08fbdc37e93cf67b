Run 017: release 1.1, SIGNOFF PASS with spare cells
===================================================

``make signoff SIGNOFF_ARGS=--record RUN=017`` on a clean clone of main,
started at 365a1ab and fast-forwarded to 5dcfb85 (the ECO's slew margin)
before its ECO stage, to 698e44a (the spare report's trace through
buffers) during the ECO, and to 488bf52 (the committed views of run 016)
during the hand-off stage. The RTL is the second freeze, 1636aed. The
README reports this run as release 1.1.

.. image:: 017-route.png

The routed block, with the clock tree in orange. ``017-placement.png``
shows the placement, each cell coloured by its unit and each of the 122
spare groups ringed: 91 on a grid over the core, moved off the SRAMs, and
31 more where the control units' registers gather.

What changed from run 015
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
   * - placement
     - 122 spare flops after cloning and before stitching, as sinks of ``clk`` with ``scan_en`` on their enable and D tied; 1,220 spare gates and 366 tie cells after the tie repair, dont_touch; the spare report
   * - ECO
     - every net repaired to 20% under the slew limit before the second route
   * - hand-off
     - abstract closed over the outline, one model pair per corner for both modes with ``scan_en`` free, an ``rst_n`` arc, per-port read-back in both modes, the manifest, committed views compared by sign-off

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +5.7 ps at SS with ideal clocks; 39 registers cloned (89 clones); 1,342 spares in 122 whole groups, every register within 14.8 um of one; 9,811 flops in 8 chains
   * - clock tree
     - setup +10.0 ps, hold +1.1 ps at SS after repair (placement estimate); skew 41.8 ps and insertion 305.3 ps at SS
   * - global and detailed route
     - setup +5.0 ps, hold +4.5 ps on estimated wires, no overflow, 0 router markers
   * - ECO
     - before it, setup +25.0 ps and hold +5.6 ps on the extracted wires; 25 buffers on 14 nets for the slew margin, 81 hold buffers, every signal wire routed again, 0 markers (26 minutes)
   * - final
     - setup +13.5 ps, hold +3.1 ps; 101,439 cells, 12,852.5 um2

Sign-off
--------

``SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen,
antenna, levels, faults, record``. ``rebuilt`` passed: the abstract and
the four Liberty models built here equal those committed from run 016's
build. ``structure``, ``equiv``, ``rtl`` and ``gatesim`` passed with the
spares in. The clone has no copy of the locked limits beside it, so
``lock`` had nothing to compare there. ``signoff run
signoff/quartzite_puc.toml --release`` on the same build from the
repository gave ``SIGNOFF PASS quartzite_puc: 30 passed; not applicable:
frozen, antenna, levels, faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - setup slack at SS
     - +29.6 ps
     - +13.5 ps
   * - hold slack at FF, both modes
     - +7.2 ps
     - +3.1 ps
   * - worst slew (SS, limit 320 ps)
     - 292 ps
     - 253 ps
   * - clock slew at TT
     - 35.6 ps
     - 35.5 ps
   * - port skew at SS
     - 11.9 ps
     - 15.5 ps
   * - static IR drop
     - 0.57%, 0.58%
     - 0.58%
   * - power at TT
     - 93.2 mW
     - 93.7 mW
   * - cells, cell area
     - 99,166, 12,621.4 um2
     - 101,439, 12,852.5 um2
   * - clock skew and insertion at SS (own check, SPEF)
     - 43.3 ps, 281.7 ps
     - 36.7 ps, 286.3 ps
   * - clock skew and insertion at FF
     - 28.4 ps, 177.0 ps
     - 23.4 ps, 177.9 ps
   * - worst loop stage and out stage, setup at SS (own check)
     - loop6 +29.6 ps, out1 +301.7 ps
     - loop14 +13.5 ps, out1 +303.4 ps

``017-stage-slack.txt`` is the own stage-slack report of this run and
``017-worst-paths.txt`` the worst path of each of sign-off's setup and
hold reports in functional mode. The worst setup path at SS runs in lane
2 from ``u_exp2.loop13_fraction[17]`` to ``u_exp2.loop14_c2_carry[16]``
(+13.5 ps). The worst hold path at FF, in both modes, runs from
``u_lane[0].entry2_item[3]`` to a read address of a history SRAM through
one inverter (+3.1 ps), against the macro's 50 ps hold, and is an
estimate because the SRAM has a typical view only.

The spares and their 488 tie cells take 193.8 um2. Of the other 443 cells
that run 017 has over run 015, most are the ECO's buffers and the repair
of a different placement. Power rose by 0.45 mW; the spares and ties
alone draw 0.35 mW at TT with the clock running and default activity
(``scripts/spare_power.tcl``), nearly all in the spare flops' clock pins.

Own checks
----------

The own checks that ``make signoff`` runs after the ``signoff`` command
did not run there. The fast-forward to 698e44a had changed the spare
report, which the place stage lists among its inputs, so the first of
them, the floorplan check, made make rebuild the placement, and the run
was stopped. The rebuilt placement was byte-identical to the signed one,
so no later stage was out of date, and the own checks were then run on the
same build by their make targets (``make check-floorplan``, ``make
check-route``, ``make model-check RUN=017`` and the ``scripts/checks.mk``
targets that ``make signoff-checks`` runs).

Every own check passed except the clock check at SS (36.7 ps skew against
the plan's 30 ps; insertion 286.3 ps). The spare report passed (1,342
spares, 14.8 um at most), the scan shift simulation passed on all 8
chains with the spare flops in them (9,811 flops, 1,483 shift cycles),
the model read-back passed on 282 ports in both modes at both corners
(1.51 ps at most, ``scan_en`` hold at SS in shift mode), the abstract
check passed, the proofs passed, and every bad input failed as it must.
