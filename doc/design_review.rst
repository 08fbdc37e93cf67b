Quartzite-PUC design review
===========================

The plan was reviewed against the requirements before any RTL was written.
Each finding below has the case that fails, its severity, what was changed
and the test or run that covers it. Findings R1 to R11 come from the first
review of the plan, S1 to S5 from a second reading of it, T1 to T5 from
the review of the change to three lanes, P1 to P5 from the review of
the release 1.1 plan (spare cells and complete hand-off views), E1 to E4
from the review of the release 1.2 plan (rejected configurations marked by
a metal-only ECO on the spare cells), and G1 to G4 from the review of the
release 1.3 plan (a respin with the flag in the RTL, the floorplan's
regions held, a fourth attempt at the skew target and the hold margin
kept). Bench runs are
named by their plusargs (``test=reset``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counting one edge per register, the plan's own stages give 21 cycles of latency against a limit of 20.
     - serious
     - h x R runs beside loop0 to loop3 and joins at loop4; the advance decision counts the beat in the port register; the packer loads the output port register directly while the output FIFO is empty. The ledger gives 17 at four lanes and 20 at three (section Latency ledger).
     - bench ``test=workload`` (``FIGURE latency_cycles``)
   * - R2
     - A readout given one credit per FIFO entry sends a burst; beat i waits i cycles longer and latency varies.
     - serious
     - Credits are paced at the lanes' beat rate, three in eight cycles, with at most 4 outstanding, and the readout keeps to the same rate however many credits it holds (S5). A catch-up rule holds credits back while the lanes or the output are behind (T1).
     - bench ``test=pauses``, ``test=workload``
   * - R3
     - Reset mid-group with the FIFO empty: advance is 0, no gated register sees an edge, stale items leave later with no order token and ``out_valid`` goes X.
     - serious
     - Every pipeline clock gate is forced on while the unit's reset is asserted; the history enables stay off.
     - bench ``test=reset``
   * - R4
     - Resetting the block alone while the partners keep their credit counts hangs the east link and overflows the west FIFO.
     - serious
     - ``rst_n`` is the reset of both links; the partners clear their credit state with it (interface, section Reset).
     - bench ``test=reset`` (partners reset in the same cycle)
   * - R5
     - Back-to-back groups with a configuration between them: the new reciprocal reached the multiplier while the old group's last bins were still ahead of it.
     - serious
     - R, k and d of the group travel with each item from the lane bus, so no stall can mix two groups.
     - bench ``test=config``
   * - R6
     - The reset synchronizer's second flop drives far more than 32 reset inputs, and cloning it would break the synchronizer's structure.
     - serious
     - One reset register per unit after the synchronizer; the cloning stage skips the synchronizer flops by name.
     - sign-off ``crossings``; own fan-out check on the final netlist
   * - R7
     - Sizing the core from the first synthesis with plain flops gives 55.7% utilization after the scan swap and taps, not 52%.
     - serious
     - The core is sized from the scan-swapped netlist with taps and macros.
     - floorplan check script in CI
   * - R8
     - At three lanes beats span 2 or 3 cycles and the latency alternates.
     - serious
     - The output port sends each beat at its due edge, 20 cycles after the edge that sampled it, at the earliest. A 19-stage due line from the input port register sets the edge.
     - bench ``test=workload`` and ``test=phases`` (every phase of the 2, 3, 3 pattern)
   * - R9
     - A 16-cycle drain leaves the last beat inside the pipeline.
     - minor
     - The drain runs 32 nulls, more than the 15 advances a bin needs from the lane bus to the packer.
     - bench ``test=framing`` (drain)
   * - R10
     - Back-to-back configuration beats mid-group behind a one-entry bypass freeze the engine.
     - minor
     - The bypass queue holds 12 configuration beats, enough for those that arrive at the lanes' rate while the data beat ahead of them crosses the lanes together with the outstanding credits, and credits count both, so a configuration never blocks the data behind it (specification, section Credits).
     - bench ``test=framing`` and ``test=phases`` (runs of configuration beats between groups at every answer time), control unit test (runs of 1 to 16)
   * - R11
     - The south edge needs 19 pins, and M5 and M7 are vertical, so lane buses cannot run east-west on them.
     - minor
     - 19 south pins on M5 and M7; lane buses on M4 and M6.
     - floorplan check script in CI
   * - S1
     - The two ends leave reset a cycle or two apart, and credits sent by the earlier one are lost for good.
     - serious
     - Each end is out of reset by edge E6 after ``rst_n`` rises and no credit is sent before E8 (interface, section Reset).
     - bench ``test=reset`` (partners released first and last)
   * - S2
     - A configuration beat between two groups in a continuous stream left the lanes without a bin for two cycles, and the bins in flight took 19 cycles instead of 17.
     - serious
     - After a last-of-group beat the engine advances with nulls, and a new group may start at any phase of the loop, since bin 0 takes S = 0.
     - bench ``test=framing``, ``test=workload``
   * - S3
     - At three lanes, configuration beats inside a row can fill the bypass queue and deadlock the block.
     - serious
     - A configuration beat inside a group closes the group after the data beat before it, so a straddling slot never waits behind a configuration beat and the bypass queue cannot fill while a slot is open.
     - bench ``test=framing``
   * - S4
     - Port budgets computed from an ideal clock leave out the insertion delay of the tree.
     - serious
     - Port delays count from the mean clock arrival at the registers (the sign-off convention), so the insertion is inside the budget and the neighbours' trees are balanced to it at integration.
     - sign-off ``timing`` after the clock tree
   * - S5
     - A readout that saved credits over an idle period sends beats on consecutive cycles, and they queue.
     - serious
     - The readout keeps to the lanes' rate even when it holds several credits: beat j + k no earlier than floor(8k/3) cycles after beat j.
     - bench assertion at the west port, all runs
   * - T1
     - An east pause fills the output queues and stops the lanes. The peak detector then grants credits at the lanes' rate, the output drains no faster than beats arrive, and every later beat stays about 30 cycles late for good.
     - serious
     - The catch-up rule also holds credits back, and stops the pacing count, while a beat is overdue at the output port, unless no credit is outstanding and a straddling slot waits for its beat.
     - ``model/pacing.py`` (CI, with its slowest peak detector; ``--without-overdue`` fails); bench ``test=pauses``
   * - T2
     - In the worst readout phase a packed beat passed through the pack queue before the output FIFO and left at edge 21.
     - serious
     - A packed beat whose token is at the head goes straight into the output FIFO at the edge after loop11; the pack queue only holds beats whose token is not at the head.
     - bench ``test=phases``
   * - T3
     - A 19-stage due line fed at edge 0 releases the beat at edge 19 and leaves no spare cycle for the catch-up.
     - serious
     - The due line is fed from the port register's valid: its first stage takes the one at edge 1 and its last at edge 19.
     - bench ``test=workload`` (``FIGURE latency_cycles``)
   * - T4
     - The pacing count reaches 8 at E5, so a credit would be registered at E6, before a partner that leaves reset last is sure to see it.
     - minor
     - No credit is registered before E8, as at four lanes; the pacing count is full by then, so the first two credits come at E8 and E10.
     - bench ``test=reset``
   * - T5
     - The specification both closed a group on a configuration beat and said that an invalid configuration changes nothing, which gives two different outputs for one stream.
     - minor
     - Every configuration beat inside a group closes it, whether its values are applied or not.
     - bench ``test=framing``
   * - P1
     - Spare flip-flops with every input tied fail the scan or clock checks. A spare flop made before stitching joins a chain with its enable tied and loads D in shift; one made after stitching is in no chain; one with its clock tied is an unclocked register.
     - serious
     - Spare flops are sinks of ``clk``, made after global placement and before the chains are stitched, with ``scan_en`` on SE and only D tied. They are not dont_touch, so the tree builder and the stitcher treat them as any register.
     - run 017: the scan shift simulation (``check-scan``, 9,811 flops with 122 spares) and the chain check pass, and the clock check times the spare flops with the rest (it fails at SS on the skew target, as before); the spare report checks each spare flop's clock, enable and tie, and fails on a spare flop with its enable tied
   * - P2
     - dont_touch spares stop the place stage at the tie repair, since ``repair_tie_fanout`` stops on a dont_touch load.
     - serious
     - Spare gates and their tie cells are made after the tie repair, each gate's inputs on a tie cell of its own group, and gates, ties and tie nets are dont_touch. The spare flop's D tie is an ordinary tie and goes through the repair.
     - the place stage (``make place``) and its checks, runs 016 and 017
   * - P3
     - Shift-mode and reset models pass the read-back with arcs missing: the shift SDC holds ``scan_en`` at 1, so OpenSTA times nothing through the clock gates and gives ``scan_en`` no arc, and the read-back compares the worst of a port group and skips a group that both readings leave untimed.
     - serious
     - Shift models are written and read back with ``scan_en`` free; the read-back compares each scan port, ``scan_en`` and ``rst_n`` alone and fails on a port that either reading leaves untimed.
     - ``make model-check``, which fails on a model with one arc removed (three cases under ``tests/cases/handoff``), run 017
   * - P4
     - The model generator writes the run number into each Liberty file's comment, so views committed from one run differ from any later build.
     - minor
     - Nothing that varies between builds of the same files goes into the committed views; the run is named in the manifest.
     - sign-off's ``rebuilt`` check on run 017, a rebuild from a clean checkout, against the views of run 016's build. In a trial a run number put into a committed model's comment still passed ``rebuilt`` (Liberty comments are not compared), while the LEF is compared byte for byte
   * - P5
     - The tree builder treats every clock gate on ``clk`` as working and stops on an open output, and a gate in only some groups breaks the rule that every group holds the whole mix.
     - minor
     - The block has no spare clock gates; the mix is the same in every group.
     - the spare report (``check-spares``), which fails on a group with a type missing, run 017
   * - E1
     - An OR of the rejection into bit 127 keeps the host's bit, which the host models fill at random, so an accepted configuration (N = 700, d = 5 in ``test=config``) leaves marked about half the time.
     - serious
     - Bit 127 of every forwarded configuration beat is ``!config_ok``, whatever the host sent. The interface says that the input bit is ignored.
     - the patched bench's flag test (``test=config`` with ``+flag``), which sends accepted and rejected configurations with the host's bit 127 at 0 and at 1, and the ``host_bit`` mutant of ``check-flag-mutants``, run 019
   * - E2
     - The base's spare report fails the used spare on the ECO database (its input is off its tie and its output is connected), and changing the report rebuilds the base from placement.
     - serious
     - The base's report runs on the base only. The ECO has its own check (``scripts/check_spare_eco.py``) of exactly the spares it used, of every other spare against the base, and of the reach over the groups still whole.
     - ``check-spare-eco`` and ``check-spare-eco-bad`` (one more spare rewired, the base given as the ECO, a net rerouted that the list leaves out, a list short of a pin line), run 019
   * - E3
     - The base flow's ECO routes every signal wire again. A second route took about 7 ps of hold back in release 1.1, which signs off at +3.1 ps, and no cell may repair what it breaks.
     - serious
     - Only the touched nets are routed, in a scratch session read from the DEF with every other net held as special wiring, and their wiring is spliced back. ``nets_rerouted`` is bounded by the four nets that the ECO lists.
     - sign-off's ``goals`` (``nets_rerouted`` at most 4) and ``frozen`` checks and hold at FF on the ECO database, and the own path check through the touched nets, run 019
   * - E4
     - The control unit test fails on the patched RTL wherever the host's random bit 127 differs from the flag.
     - minor
     - The control unit test is patched with the bench and runs on the patched copy.
     - CI's ``control_flag`` run and ``check-flag-mutants`` in make signoff, run 019
   * - G1
     - Regions that tile the core leave no legal site for a cell in no group: the placer keeps such cells out of every region (GPL-0301 in run 009).
     - serious
     - Every cell joins a region before global placement (unit members by name, gates of no unit by the ends of their cones or else by their loads, macros and taps where they stand) and before every legalization that follows a step that adds cells (``assign_regions``: new cells where they stand). Widths follow from run 019's final cell area at one common density (specification, section Floorplan and power).
     - the floorplan check on the placed and the final database of run 023, release 1.3's signing run (every cell in its own region, 0 of 10,556 unit members outside, densities 52.3 to 54.6% placed and 56.0 to 58.4% final), which fails on a register moved out (``tests/cases/checks/region_member_out.txt``)
   * - G2
     - The shared reset register's clones belong to no single region, and held in the west strip they stand far from their loads.
     - serious
     - A clone joins the region of most of its loads, after the cells among its loads have their regions, and the floorplan check judges a clone by where its loads stand.
     - the floorplan check's unit-member test on run 023's final database (921 clones, the tree's clock-gate clones among them), as on run 022's (921) and run 020's (179 placed, 911 final)
   * - G3
     - A route of the repaired nets alone still moves a repaired path, and an unlocked legalization moves held cells.
     - minor
     - Hold is repaired to 12 ps at global route and judged after the last reroute; the ECO repairs to 12 ps, locks every cell that keeps its master around legalization, counts the nets of a moved or resized cell as touched, and routes only its touched nets.
     - hold at FF +11.8 ps in both modes by sign-off's ``slack`` on run 023's final database, the signed-off one, with 586 nets routed by the ECO (18 of them neighbours of a repeated marker) and 5 more moved by its router (``runs/023-release-1.3.rst``)
   * - G4
     - A fourth skew figure would replace the best one in the pending row.
     - minor
     - The pending row keeps every attempt's figure with its run, the best first.
     - ``signoff/pending``
