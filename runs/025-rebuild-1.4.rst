Run 025: release 1.4 rebuilt from an empty folder, not equal to run 024
=======================================================================

``make signoff SIGNOFF_ARGS=--record RUN=025`` on a clean clone of main at
e80af46, 8 threads: the whole flow of release 1.4 at one commit from an
empty build folder, to see whether it gives run 024's layout, which was
continued from its routed database after the ECO's retry was added. It does
not.

Where it parts from run 024
---------------------------

Every database up to the clock tree's SRAM branch (``cts/2_macro_clock``)
is byte for byte run 024's. The repair after the tree starts from equal
databases and differs in its detailed placement: ``[INFO DPL-0020]
Mirrored 32560 instances`` against run 024's 32559. The flow's global route
timing is still equal to run 024's (setup +24.1 ps at SS, hold +12.0 ps at
FF), but the detailed route differs (0 violations after 7 iterations
against 9, 413,089 um of wire against 413,167), and so does the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 025
   * - before the ECO (setup at SS, hold at FF with ``scan_en`` free)
     - +24.9 ps, +7.4 ps
     - +24.7 ps, +7.2 ps
   * - hold repair
     - 303 endpoints, 310 hold buffers
     - 315 endpoints, ``Unable to repair all hold checks within margin``, 3 hold buffers reported
   * - ECO route attempts
     - 3; the last with 0 of the check's markers new
     - 3; the last with 8 of the check's markers new, 2 untouched nets in them
   * - router check
     - ``0 of the rerouted database's new``
     - ``8 of the rerouted database's new``
   * - final, flow's own timing
     - +24.7 ps, +10.4 ps
     - +24.8 ps, +11.2 ps
   * - sign-off setup, hold, power, wire
     - +24.7 ps, +10.45 ps, 93.67 mW, 413,421 um
     - +24.8 ps, +11.2 ps, 93.67 mW, 413,381 um

Verdicts
--------

The ``signoff`` step: ``SIGNOFF FAIL quartzite_puc (not signed off): 27
passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels,
faults, record``. ``rebuilt`` compared the committed views (run 024's) with
this build's: the four Liberty models differ in 155 to 168 entries beyond
its tolerance, for example the setup constraint of ``in_valid`` at SS
(-73.93 ps against -73.12 ps) and the capacitance range of ``out_credit``
(0.849 fF against 0.837 fF at SS); the abstract is equal. ``drc``,
``routing``, ``slack``, ``bench``, ``gatesim``, ``equiv`` and the other
items passed. Own checks: ``check-route`` failed on the ECO's 8 router
markers, and the clock check failed as in run 024 (skew 50.6 ps at SS).
The floorplan check passed (densities 56.1 to 66.3%) and so did the model
read-back on this build's views. make signoff as a whole ended ``sign-off failed: signoff
signoff check-route check-clock check-proofs`` (the proof as listed in
``signoff/pending``); the bad inputs and the flag mutants (9 of 9) passed.

Repeat of the step
------------------

``flow/clock_repair.tcl`` was run once more by hand at 8 threads, from this
run's ``cts/2_macro_clock.odb`` (byte-equal to run 024's), in a folder of
its own: it mirrored 32,559 instances, and its ``3_repair.odb`` is byte for
byte run 024's. The step's result therefore varies from run to run on equal
input; two of three runs gave run 024's database.

What it means
-------------

Release 1.4's signed-off layout is run 024's. ``make signoff`` at e80af46
does not always give it again: the repair after the tree, most likely its
``optimize_mirroring`` (the one line of its log that differs), is not
repeatable from equal databases at 8 threads, and the route and the ECO
that follow amplify one mirrored cell into a different layout, here with 8
router markers the ECO leaves. The cause inside the placer is not found.

Found later: the step that varies is ``optimize_mirroring`` itself, whose
order among nets of equal length follows memory addresses; release 1.4
was not signed off by run 024's ``--release`` alone, since no ``make
signoff`` run from a clean checkout passed. See ``026-027-release-1.4.rst``.
