Run records
===========

Each row is one run of the flow, with its record in this folder. Runs 001
to 008 are of the four-lane block, from run 009 on it has three lanes.
Runs 001 and 002 start from a clean ``build/``, and run 003 from the
placement of run 002. Runs 006 to 008, 011 and 012 are ``make signoff`` on
a clean clone, and run 013 rebuilds run 012 from its route stage on. Runs
014 to 017 are ``make signoff`` on clean clones of the second RTL freeze,
016 and 017 with spare cells. Run 018 is the release 1.2 ECO on run 017's
database, and run 019 ``make signoff`` of release 1.1 and the 1.2 ECO on a
clean clone of one commit. Run 020 is the development build of release 1.3
(the flag in the RTL, regions), with five placements in one build folder
and the last one taken to the views, and run 021 rebuilds it from global
route with larger margins there. Run 022 is release 1.3's development
build from an empty folder, its ECO run four times in the same folder
and its hand-off views written again with the models' input capacitance,
and run 023 is ``make signoff`` of release 1.3 on a clean clone of one
commit (three earlier starts were stopped before the ECO stage). Run 024
is make signoff of release 1.4 on a clean clone of one commit, stopped in
the ECO and continued from its routed database one commit later, and run
025 is make signoff of release 1.4 from an empty folder at one commit,
which did not give run 024's layout. Runs 026 and 027 are make signoff
of release 1.4 on two clean clones of one commit, side by side, which
gave the same build; run 026's ECO was run again after the kernel stopped
it for memory, and run 027's sign-off ran one commit later, once run
026's views were committed. Run
009 is a stand-in netlist through the whole flow, and run 010 the
clock-tree stage alone on the placement of run 008. Runs 004, 005, 007
to 009, 011 to 019, 022 to 025 and 027 give the ``signoff`` command's timing, the others
the flow's own reports. Timing is at SS (setup) and FF (hold) with the
derates and the uncertainty of the functional SDC, taken at the last stage
reached.
At placement the clocks are ideal and hold is before any repair. Once
routed, the clocks are propagated and the parasitics extracted. Area is
standard-cell area at that stage, taps, fill and macros aside.
``signoff.csv`` holds the main figures written by the ``signoff`` command
(``make signoff SIGNOFF_ARGS=--record``): ``quartzite_puc`` from run 027
(release 1.4), and ``quartzite_puc_config_flag`` from run 019 (release
1.2, whose configuration is in 323d0da).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `001 <001-trial-placement.rst>`_
     - 09823d0
     - detailed placement
     - -660.7
     - -284.4
     - -9.7
     - 0.099
     - not routed
     - 15,717
   * - `002 <002-trial-placement.rst>`_
     - 557fffa
     - detailed placement
     - -34.7
     - -0.127
     - -12.5
     - 0.100
     - not routed
     - 14,443
   * - `003 <003-first-route.rst>`_
     - 557fffa
     - GDS and hand-off views
     - +30.1
     - 0.0
     - -0.7
     - 0 (global route)
     - 0
     - 15,341
   * - `004 <004-first-signoff.rst>`_
     - 557fffa
     - sign-off of run 003 before its ECO
     - +33.1
     - 0.0
     - -2.7
     - 0 (global route)
     - 0
     - 15,336
   * - `005 <005-signoff-after-eco.rst>`_
     - 557fffa
     - sign-off of run 003 after its ECO
     - +30.1
     - 0.0
     - -0.7
     - 0 (global route)
     - 0
     - 15,341
   * - `006 <006-make-signoff-attempt.rst>`_
     - 557fffa
     - detailed route, ECO crashed
     - -1.0
     - -0.001
     - -7.1
     - 0 (global route)
     - 0
     - 15,379
   * - `007 <007-make-signoff.rst>`_
     - e7f74c2
     - whole make signoff
     - +33.3
     - 0.0
     - +3.7
     - 0 (global route)
     - 0
     - 15,398
   * - `008 <008-make-signoff.rst>`_
     - 1b9a12d
     - whole make signoff
     - +37.3
     - 0.0
     - +2.9
     - 0 (global route)
     - 0
     - 15,501
   * - `009 <009-three-lane-floorplan.rst>`_
     - 01eb3de with three lanes (stand-in)
     - sign-off of the routed block, layout and timing
     - +38.5
     - 0.0
     - -3.2
     - 0 (global route)
     - 0
     - 12,188.8
   * - `010 <010-clock-tree.rst>`_
     - 1b9a12d (placement of run 008)
     - clock tree and repair
     - +10.1
     - 0.0
     - +8.6
     - not routed
     - not routed
     - not recorded
   * - `011 <011-first-three-lane-signoff.rst>`_
     - 623f7af
     - whole make signoff, route stage rerun once
     - +14.4
     - 0.0
     - +2.7
     - 0 (global route)
     - 0
     - 12,710.7
   * - `012 <012-make-signoff.rst>`_
     - 623f7af
     - whole make signoff
     - +13.4
     - 0.0
     - +1.8
     - 0 (global route)
     - 0
     - 12,711.5
   * - `013 <013-signoff-with-slew-margin.rst>`_
     - 623f7af
     - run 012 from the route stage on, and sign-off
     - +10.8
     - 0.0
     - +1.6
     - 0 (global route)
     - 0
     - 12,716.3
   * - `014 <014-new-freeze-signoff.rst>`_
     - 1636aed
     - whole make signoff
     - +18.7
     - 0.0
     - +5.0
     - 0 (global route)
     - 0
     - 12,601.3
   * - `015 <015-signoff-pass.rst>`_
     - 1636aed
     - whole make signoff, SIGNOFF PASS
     - +29.6
     - 0.0
     - +7.2
     - 0 (global route)
     - 0
     - 12,621.4
   * - `016 <016-spares-first-build.rst>`_
     - 1636aed
     - whole make signoff, slew failed
     - +15.3
     - 0.0
     - +3.3
     - 0 (global route)
     - 0
     - 12,849.3
   * - `017 <017-release-1.1.rst>`_
     - 1636aed
     - whole make signoff, SIGNOFF PASS
     - +13.5
     - 0.0
     - +3.1
     - 0 (global route)
     - 0
     - 12,852.5
   * - `018 <018-eco-trial.rst>`_
     - 1636aed with the release 1.2 patches
     - ECO of release 1.2 on run 017's database, views; sign-off without the bench checks on the first route: drc and routing failed (M3 corner spacing)
     - +13.5
     - 0.0
     - +3.1
     - not rerouted
     - 1 marker in the first route, 0 in the second
     - 12,852.5
   * - `019 <019-release-1.2.rst>`_
     - 1636aed, and with the release 1.2 patches
     - whole make signoff of the base and the ECO, SIGNOFF PASS for both
     - +13.5
     - 0.0
     - +3.1
     - 0 (global route)
     - 0
     - 12,852.5
   * - `020 <020-regions.rst>`_
     - f8d1506
     - regions through placement (five attempts), then tree, route, ECO and views; flow's own timing, setup failed
     - -66.5
     - -2.8
     - +7.6
     - 0 (global route)
     - 0
     - 13,638.4
   * - `021 <021-route-margins.rst>`_
     - f8d1506
     - run 020 from global route with 30 ps of setup and 20% of slew margin there; flow's own timing, setup failed, 1 router marker in the ECO
     - -61.3
     - -2.08
     - +11.8
     - 0 (global route)
     - 1 (ECO)
     - 13,692.4
   * - `022 <022-cone-regions.rst>`_
     - f8d1506
     - regions with gates by the ends of their cones, synthesis to views, the ECO four times; the ``signoff`` command's timing on the third and on the fourth
     - +27.8
     - 0
     - +11.8
     - 0 (global route)
     - 0 (sign-off); after the third ECO 5 of its whole-die check on one net, after the fourth none
     - 13,293.4
   * - `023 <023-release-1.3.rst>`_
     - f8d1506
     - make signoff on a clean clone of 7be6039, release 1.3 signed off; the ``signoff`` command's timing
     - +27.8
     - 0
     - +11.8
     - 0 (global route)
     - 0 (sign-off, router check)
     - 13,293.4
   * - `024 <024-release-1.4.rst>`_
     - 63d5832
     - make signoff on a clean clone of 2c451d1, stopped in the ECO and continued from the routed database at e65fa54; release 1.4 signed off; the ``signoff`` command's timing
     - +24.7
     - 0
     - +10.4
     - 0 (global route)
     - 0 (sign-off, router check)
     - 13,643
   * - `025 <025-rebuild-1.4.rst>`_
     - 63d5832
     - make signoff on a clean clone of e80af46 from an empty folder; not equal to run 024 from the repair after the tree on; sign-off failed on ``rebuilt``; the ``signoff`` command's timing
     - +24.8
     - 0
     - +11.2
     - 0 (global route)
     - 8 (ECO)
     - 13,643.1
   * - `026 <026-027-release-1.4.rst>`_
     - 63d5832
     - make signoff on a clean clone of 31e846b, the ECO run again after it was stopped for memory; build equal to run 027's; the flow's own final timing
     - +32.3
     - 0
     - +11.7
     - 0 (global route)
     - 0 (ECO's whole-die check)
     - 13,639.9
   * - `027 <026-027-release-1.4.rst>`_
     - 63d5832
     - make signoff on a clean clone of 31e846b, sign-off at d0d987f with run 026's views (SIGNOFF PASS); the ``signoff`` command's timing
     - +32.3
     - 0
     - +11.7
     - 0 (global route)
     - 0 (sign-off, router check)
     - 13,640
