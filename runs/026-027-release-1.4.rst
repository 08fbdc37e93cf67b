Runs 026 and 027: release 1.4 built twice from one commit, equal
==================================================================

Runs 026 and 027 are ``make signoff SIGNOFF_ARGS=--record RUN=026`` and
``RUN=027`` on two clean clones of main at 31e846b, started together in
empty build folders and run side by side at 7 threads each. 31e846b is the
flow of release 1.4 with two changes that run 025 called for: cells are
flipped in an order fixed by the database (``flow/mirror.tcl``) in place of
OpenROAD's ``optimize_mirroring``, and the ECO widens its rip-up around
markers that a route of their close neighbours keeps (up to six attempts,
margin 0.5 to 4 um).

.. image:: 027-route.png

The routed block of run 027; run 026's picture is byte for byte the same.
``027-placement.png`` is the placement, coloured by unit.

The fault that these runs mend
------------------------------

Run 025 (``025-rebuild-1.4.rst``) parted from run 024 in the repair after
the clock tree. That step (``flow/clock_repair.tcl``) was run three times
more from run 024's ``cts/2_macro_clock.odb``, side by side at 8 threads,
each writing its database before the legalization, after it and after
``optimize_mirroring``. The first two were byte-equal in all three runs;
the last was not: ``Mirrored 32560 instances`` twice (run 025's database)
and 32,559 once (run 024's). ``optimize_mirroring`` sorts the nets by
length and takes nets of equal length in the order in which they lie in
memory, and that order depends on the allocations made before it by a
process that ran threads. Run again from the legalized database in a
fresh process, it gave run 024's database 12 times of 12, with and without
address randomization. ``flow/mirror.tcl`` takes nets of equal length by
database ID and keeps a flip only when it shortens the nets; from the
same legalized database it flipped 27,764 of 99,877 candidate cells, 6,784
um shorter (``optimize_mirroring``: 32,559 cells, 6,780 um), the same with
and without address randomization, in 15 s. The flow's Python steps run
with a pinned string hash seed (``PYTHONHASHSEED=0`` in the Makefile).

The two builds
--------------

.. list-table::
   :header-rows: 1

   * - result
     - runs 026 and 027
   * - synthesis netlist, every floorplan, placement and clock-tree database (``synth``, ``floorplan/*``, ``place/*``, ``cts/*``)
     - byte-equal
   * - global route, detailed route, ECO and final databases
     - files differ in size (global route 108 bytes, detailed route and final 516 bytes); DEF of the detailed route and of the final database byte-equal, the global route's guides, each pin's preferred access point and each instance's access pattern equal; where the files differ was not located further
   * - every stage log
     - equal but for run times and memory
   * - hand-off: abstract, four timing models, netlist
     - byte-equal
   * - parasitics, SS and FF
     - equal but the ``*DATE`` line
   * - SDC of both modes at both corners
     - equal but the header's run number
   * - GDS
     - equal but its 173 date records
   * - layout and placement pictures
     - byte-equal

Run 026's ECO was stopped by the kernel's out-of-memory killer during its
first whole-die router check (``flow/eco_check.tcl``, about 22 GB each),
which ran at the same time as run 027's; ``make handoff RUN=026`` then
ran the ECO again from run 026's routed database, with no input changed,
and went on to the views. Run 027's ``make signoff`` was stopped once its
views were built, in its ``signoff`` step, whose ``rebuilt`` had failed
against run 024's views (939 entries of the fast early model differ). Two
runs side by side fit the machine's memory only when their ECO checks do
not overlap.

Stages
------

Figures are the flow's own reports, equal in both runs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other figures
   * - synthesis
     - -
     - -
     - 95,857 cells (flow's count)
   * - placement (ideal clocks)
     - -599.4 ps before repair
     - -8.8 ps before repair
     - 97,711 cells; ``mirror_cells: 25748 of 95718 candidates flipped, their nets 5819.0 um shorter``
   * - clock tree and repair
     - -12.3 ps, TNS -97.2 ps
     - +8.5 ps
     - 102,552 cells, 13,419.1 um2; ``mirror_cells: 27784 of 99901 candidates flipped``
   * - global and detailed route
     - +30.2 ps at global route
     - +12.0 ps at global route
     - overflow 0; 0 router violations after 7 iterations, 413,399 um of wire; 104,659 cells at global route
   * - ECO
     - no setup repair (+32.4 ps before)
     - +6.2 ps before, with ``scan_en`` free; hold repair from 293 endpoints, ``Unable to repair all hold checks within margin`` (worst ``u_lane[1].u_gate_loop4.u_icg_clone_2/SE``, +6.5 ps)
     - 1,040 nets touched; attempt 1 ``1 of the check's markers new, 1 untouched nets in them``; attempt 2 ``0 of the check's markers new``; ``router check: 326 markers on the routed database, 0 of the rerouted database's new``; ``eco_moved: 8 of 103217 untouched nets with changed wiring``
   * - final (flow's own timing, extracted per corner)
     - +32.3 ps, TNS 0
     - +11.7 ps
     - 104,951 cells, 13,639.9 um2

Stage times of run 027: synthesis to placement 0.3 h, clock tree 0.5 h,
route 1.1 h, ECO 0.6 h, final and views 0.3 h.

Verdicts
--------

After run 026's views were committed (d0d987f), run 027's clone was moved
to d0d987f, which changes only ``views/`` and documents, and ``make
signoff-checks SIGNOFF_ARGS=--record RUN=027`` ran on its build. Every
stage's ``inputs.sha`` stayed as it was, so no stage ran again.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - the ``signoff`` command of make signoff-checks, ``--record``
     - SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record. ``rebuilt``: 5 of 5 items passed (run 026's abstract and four models against run 027's build)
   * - ``signoff run signoff/quartzite_puc.toml --release`` on the same build, from the repository with the locked limits beside it and ``runs/signoff.csv`` renewed by run 027's ``--record``
     - ``SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - make signoff-checks as a whole
     - exit 1: ``sign-off failed: check-clock check-proofs`` (the skew at SS and the token proof, both in ``signoff/pending``); every other own check and every bad input passed
   * - the flag line's mutants (make signoff, during run 027's build)
     - 9 of 9 caught
   * - not run
     - ``make signoff`` from a clean checkout of d0d987f or a later commit

Sign-off figures
----------------

From the ``signoff`` command on run 027's build (``runs/signoff.csv``):
setup +32.3 ps at SS, hold +11.69 ps at FF in both modes, 95,851 cells
after synthesis, 13,640 um2 of cell area in 27,996 um2 of die, 413,660 um
of wire, 93.67 mW at TT at the workload, static IR drop 0.61% (VDD) and
0.57% (VSS), clock slew 36.0 ps, port skew 21.5 ps, coverage 98.4% of
lines and 97.8% of branches, mutants 29 of 30 and 19 of 20; 70,023 DRC
markers in 15 rules that stock blocks break too are not judged. The SRAM
figures rest on the history SRAM's typical-only view and are estimates.

Own checks
----------

Floorplan on the final database: 0 of 11,457 unit members outside their
regions (1,114 clones judged by their loads), densities west 57.8%, lanes
56.1, 56.3 and 56.5%, east 66.2%. Router markers: none in the ECO's
report. Stage slack: worst loop stage loop8 +45.3 ps, out1 +57.8 ps.
Clock at SS: skew 51.7 ps, insertion 299.9 ps (FF: 34.4 ps and 190.7 ps);
the skew misses the plan's 30 ps. Model read-back: 282 ports within 2 ps
at SS and FF in both modes. Spare cells: 1,342 (1.28%) in 122 groups,
every register within 14.6 um of one. Scan: 8 chains, 10,515 flops. Fan-out,
Vt share (1.9%), utilization and the four-state simulation passed. The
token proof failed as listed in ``signoff/pending``.
