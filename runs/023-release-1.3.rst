Run 023: release 1.3 signed off from one commit
===============================================

``make signoff SIGNOFF_ARGS=--record RUN=023`` on a clean clone of main at
7be6039, with no fast-forward, 8 threads. The make target built release
1.3 from synthesis to its views in an empty build folder, then ran the
``signoff`` command with ``--record`` and the own checks. Three earlier
starts were stopped before their ECO stage: one at 5f9b6d8 in the tree
stage (run 022's sign-off had found the ECO's extraction fault), one at
1240635 in global route, when the ECO's neighbour rule was taken in
(``runs/022-cone-regions.rst``), and one at 7be6039 in the tree stage,
whose make was stopped with the 1240635 start's, since the two had one
command line. The run below started from a fresh clone.

.. image:: 023-placement.png

The placement, coloured by unit, with the five regions outlined in white
and the spare groups in pink. ``023-route.png`` is the routed block.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - the ``signoff`` step of make signoff, ``--record``
     - SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   * - ``signoff run signoff/quartzite_puc.toml --release`` (6 jobs) in the signing clone, started 12 minutes after the step above so that its ``record`` read the renewed figures
     - ``SIGNOFF PASS quartzite_puc: 29 passed; not applicable: lock, frozen, antenna, levels, faults``; ``record`` passed (17 of 17), but ``lock`` compared nothing, since the clone's folder has no lock beside it, so this run does not count as the release run
   * - ``signoff run signoff/quartzite_puc.toml --release`` (8 jobs) on the same build, from the repository with the locked limits beside it (``build/`` linked to the signing run's build folder; the repository's flow, constraints, views and sign-off files equal to 7be6039's, ``runs/signoff.csv`` the renewed one)
     - SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults
   * - make signoff as a whole
     - exit 1 with ``sign-off failed: check-clock`` (skew at SS, open in ``signoff/pending``); every other own check passed

Stages
------

Figures are the flow's own reports of this build; every one equals run
022's at the same stage (``runs/022-cone-regions.rst``), the ECO's fourth
run there included. Wall times are the stages' own, at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other figures
   * - synthesis
     - -
     - -
     - 95,862 cells, 12,857.5 um2 with macros (flow's count; sign-off's ``size``: 95,856); 149 s
   * - floorplan
     - -
     - -
     - five regions of 320, 1,075, 1,076, 1,070 and 663 sites, starting utilization 51.60%; 119 s
   * - placement (ideal clocks)
     - -678.4 ps before repair
     - -4.4 ps before repair
     - 97,698 cells, 12,419.9 um2; 629 s
   * - clock tree and repair
     - -2.4 ps, TNS -6.5 ps
     - +8.6 ps
     - the third attempt's tree; 1,790 s
   * - global and detailed route
     - +20.6 ps at global route
     - +12.0 ps at global route
     - overflow 0 on every layer; 0 router markers after detailed route; 3,791 s
   * - ECO
     - +27.7 ps before it (extracted), no setup repair
     - +6.5 ps with ``scan_en`` free before it; repair to 12 ps, 172 hold buffers
     - 567 nets touched; attempt 1 ``6 of the check's markers new, 1 untouched nets in them``, attempt 2 ``5 of the check's markers new`` on ``net16743`` and 18 neighbours within 0.5 um added, attempt 3 ``0 of the check's markers new``; ``router check: 240 markers on the routed database, 0 of the rerouted database's new``; ``eco_moved: 5 of 102179 untouched nets with changed wiring``; 586 nets routed; 3,338 s
   * - final (flow's own timing, extracted per corner)
     - +27.8 ps, TNS 0
     - +11.7 ps
     - 103,458 cells; 241 s
   * - hand-off views
     - -
     - -
     - the abstract and the four timing models equal to those committed at 7be6039 (sign-off's ``rebuilt``: 5 of 5); 735 s

Before and after
----------------

Release 1.2 is run 019's ECO database (release 1.1's layout with four nets
routed again); release 1.3 is run 023's final database. Timing is sign-off's
``slack``; clock figures are the own clock report with the SPEF of each
corner; containment is the own floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 019)
     - release 1.3 (run 023)
   * - setup slack at SS
     - +13.5 ps
     - +27.8 ps
   * - hold slack at FF, functional mode
     - +3.073 ps (both modes)
     - +11.8 ps
   * - hold slack at FF, shift mode
     - +3.073 ps (both modes)
     - +11.8 ps
   * - clock skew among registers at SS (own report)
     - 36.7 ps
     - 45.4 ps
   * - clock insertion at SS, largest (own report)
     - 286.3 ps
     - 291.4 ps
   * - clock skew among registers at FF (own report)
     - 23.4 ps
     - 27.3 ps
   * - clock insertion at FF, largest (own report)
     - 177.9 ps
     - 181.8 ps
   * - wire length (sign-off)
     - 393,911 um
     - 411,810 um
   * - power at the workload, TT (sign-off)
     - 93.66 mW
     - 94.55 mW
   * - static IR drop, worst rail (sign-off)
     - 0.58%
     - 0.65%
   * - unit members outside their regions (own floorplan check)
     - not measured: release 1.2 holds no regions (the output port ran through the middle of the core)
     - 0 of 10,556 unit members outside their regions (921 clones judged by their loads), densities 56.0 to 58.4%
   * - spare reach (own spare report)
     - every register within 14.8 um of a whole group, 121 of 122 groups whole after the ECO
     - 1,342 (1.30%) in 122 groups, 122 whole; every register within 14.9 um of one
   * - placed cells, cell area (sign-off)
     - 101,439, 12,852.5 um2
     - 103,458, 13,293.4 um2
   * - cells after synthesis (sign-off)
     - 95,856 (patched RTL)
     - 95,856

Own checks
----------

The own checks ran on this build twice: apart, started when the hand-off
was written (model read-back, floorplan, router marker, stage slack,
fan-out, Vt, utilization, clock, spare and scan checks), and in make
signoff after the ``signoff`` command. Their lines:

- floorplan check, placed and final database: ``check_floorplan: 90
  passed, 0 failed`` each; on the final one ``every unit member inside its
  region, clones judged by their loads (0 outside of 10556, 921 clones)``,
  densities 57.9% (west), 56.0%, 56.2%, 56.1% (lanes) and 58.4% (east);
  placed 52.3 to 54.6%. Its bad input ``region_member_out`` failed as it
  must.
- router marker check: ``PASS check-route: no router marker in
  build/eco/drc.rpt``.
- model read-back: ``PASS model_check`` at SS and FF in both modes, 282
  ports, 0.46 ps at most; ``PASS check_abstract``; the five bad inputs
  failed as they must.
- stage slack at SS: every loop and out stage non-negative, worst loop
  stage loop0 +46.9 ps, out1 +124.7 ps.
- fan-out: ``PASS check_fanout: at most 32 cell inputs per register``.
- Vt: ``PASS check_vt: SLVT share 2.0% within 28%``.
- utilization: starting 51.60%, final 57.99%.
- clock (SPEF of each corner): at SS ``registers 9818, latency min 245.9
  mean 267.6 max 291.4 ps, skew 45.4 ps`` and ``FAIL clock_report: skew
  among registers 45.4 ps is over 30 ps``; at FF 27.3 ps and 181.8 ps,
  passed (``signoff/pending``).
- spares: ``spare cells: 1342 in 122 groups, 122 whole, 1.30% of 103458
  standard cells``, every register within 14.9 um of a whole group.
- scan: ``PASS scan chains: 8 chains traced, 9816 flops, length 1227 to
  1227`` and ``PASS scan: every chain shifts from scan_in to scan_out``.
- flag mutants: ``flag_mutants: 9 of 9 mutants caught``.
- make signoff's own checks after the ``signoff`` command: all passed but
  the clock check, and its last line was ``sign-off failed:
  check-clock``. Besides the checks above, ``check-xprop`` (``PASS xprop:
  control outputs known after reset, out_data known with out_valid``),
  ``check-proofs`` (token proof by k-induction of length 3, lane stub
  equivalence of length 4, the stub bench; every bad case failed as it
  must) and ``check-bad-inputs`` (14 bad inputs, each failed as it must)
  passed.
