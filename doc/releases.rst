Release notes
=============

Each release of ``quartzite_puc`` is rebuilt from the commit that the
releases table of the README names, with ``make signoff
SIGNOFF_ARGS=--record RUN=0NN`` on a clean checkout. Figures are those of
the release's signing run.

Release 1.4
-----------

Release 1.4 is a new layout of the same block in the same outline, at the
same targets, with three faults of release 1.3 mended and the SRAM's margin
applied to its checks (specification, section Changes). It is built by the
flow at 31e846b: runs 026 and 027, ``make signoff SIGNOFF_ARGS=--record``
on two clean clones of that commit, gave the same build: equal final DEF,
abstract, timing models, netlist and parasitics, and a GDS that differs
only in its date records (``runs/026-027-release-1.4.rst``). Run 026's
views are committed at d0d987f, the commit that rebuilds the release. On
run 027's build, with its checkout moved to d0d987f and no stage run
again, ``make signoff-checks`` ran the ``signoff`` command: ``SIGNOFF PASS
quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels,
faults, record``, with ``rebuilt`` comparing run 026's views against run
027's build; ``signoff run signoff/quartzite_puc.toml --release`` with the
locked limits on the same build gave ``SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults``. Setup +32.3 ps at
SS, hold +11.7 ps at FF in both modes, 95,851 cells, 93.67 mW. ``make
signoff`` from a clean checkout of d0d987f or a later commit has not been
run, so release 1.4 is not yet signed off by one such run.

An earlier layout of release 1.4 (run 024) was not repeated by ``make
signoff`` (run 025) and is replaced by this one.

What changed from 1.3:

- **Fixed latency after cuts and pauses.** The catch-up rule (specification,
  section Credits) trims a lag of one or two cycles by a one-cycle hold with
  a 15-cycle rest and holds continuously from a lag of three, so beats sampled 256
  cycles after the last cut or pause leave at their due edge, and beats
  around a cut at most two cycles late (bench ``test=cuts``, control test
  ``cut_lag`` and its soak).
- **Runs of configuration beats.** The bypass queue of ``puc_out_port`` holds
  12 beats, each loaded through its own clock gate, so runs of 1 to 16
  configuration beats between groups keep the full rate and the 20 cycles
  (bench ``test=phases``, control test ``config_runs``).
- **History read.** ``puc_history`` holds the read field in a register of
  its own from the edge after the read, so no result depends on the SRAM's
  read data while its read enable is low; the bench's SRAM model gives
  other data there, and every bench run is repeated with a holding model.
- **SRAM margin.** Both SDCs derate the SRAM's setup and hold checks by 10%
  (``-cell_check``), 55 ps at SS and FF; timing is met with them (setup
  +32.3 ps at SS, hold +11.7 ps at FF).
- **ECO.** A route that stops on a pin without access point gives that
  pin's net to the touched nets and routes again.

- **Repeatable build.** Cells are flipped in an order fixed by the database
  in place of ``optimize_mirroring``, the flow's Python steps run with a
  pinned hash seed, and the ECO widens its rip-up around markers that stay.

Open: the ``make signoff`` run from a clean checkout of the views' commit
(above; ``release_run`` in ``signoff/pending``), the clock skew at SS
(51.7 ps against the plan's 30 ps) and the token proof, which does not
close with the 12-entry bypass queue (both in ``signoff/pending``).

Release 1.3
-----------

Release 1.3 is a respin of the same block in the same outline, at the same
targets, with the rejection flag of release 1.2 in the RTL and the
floorplan's regions held. Its signing run is run 023, ``make signoff
SIGNOFF_ARGS=--record RUN=023`` on a clean clone of 7be6039
(``runs/023-release-1.3.rst``): its ``signoff`` step ended ``SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record``, and ``signoff run signoff/quartzite_puc.toml --release`` on the same build with the locked limits gave ``SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults``.

What changed from 1.2:

- **The flag in the RTL.** ``puc_in_port`` forwards ``!config_ok`` in bit
  127 of every configuration beat (specification, section Changes). The
  model, the top-level testbench (its flag test runs inside
  ``+test=config``) and the control unit test took release 1.2's patches.
  The control unit test's ``cuts`` test now sends N = 1 (d of 1 and 64,
  the host's bit 127 at 0 and at 1), and every bench run checks its
  forwarded configuration beats against 2,120 beats forwarded by the
  reference model (``tests/cases/config_vectors.hex``, written by
  ``tests/gen_config_vectors.py``). The flag line's mutants run on a copy of
  the main sources (``make check-flag-mutants``), 9 of 9 caught.
- **Regions.** The core is tiled by five regions: the input port and
  ``puc_flow`` in a west strip of 320 sites (17.280 um), a column per lane
  under its macros (1,075, 1,076 and 1,070 sites) and the output port in
  an east strip of 663 sites (35.802 um), each width from run 019's final
  cell area at one common density (specification, section Floorplan and
  power). Every cell joins a region before global placement and before
  every legalization. A gate of no unit stands in the region where its
  cones begin and end, if there is one such region, and otherwise with
  most of its loads. The floorplan check reports each region's density
  and fails on a unit member outside its region, on the placed and on the
  final database.
- **Hold before detailed routing.** Global route repairs hold to 12 ps and
  judges it after the last reroute, and keeps 30 ps of setup and 20% of
  slew margin. The ECO passes a block through at 8 ps of hold, and
  otherwise repairs to 12 ps, locks every unchanged cell, and routes only
  the nets it touched against every other net's wiring, then checks the
  whole database with the router's own check and routes the nets of any
  new marker again, with their neighbours when the marker's nets are
  routed already (specification, section Hold margin).
- **Timing models.** Each input pin of the models carries the flat
  block's capacitance range, so that a top's driver sees at hold the load
  that it sees in the flat block (integration notes, section Model
  read-back).
- **A fourth clock-tree attempt** in ``flow/clock_tree.tcl``, built with
  ``clock_delay_cells`` set to 1 and not the default (``runs/020-regions.rst``).
  Release 1.3 keeps the third attempt's tree.

Run 020, the first development build, held the regions but failed setup by
66.5 ps at SS on the pending configuration's paths, which crossed between
the two port strips four times because their shared gates stood with most
of their loads. Run 021 rebuilt it from global route with larger margins
there and the ECO's slew repair then left -61.3 ps
(``runs/021-route-margins.rst``). Run 022 placed those gates by the ends of
their cones and kept weak buffers out of the ECO's slew repair: +27.8 ps
of setup at SS and +11.7 ps of hold at FF in the flow's final timing
(``runs/022-cone-regions.rst``). The ``signoff`` command on that build
found the ECO's database broken (extraction in the ECO's own session had
reordered every wire) and, once that was fixed, corner-spacing markers
against the wiring that the scratch route held; the ECO now extracts apart
and routes against regular wiring. The same build then showed the models'
single input capacitance (hold of ``scan_en`` 2.68 ps better from the model
than flat) and a marker that the ECO's route repeated on one net; both
were fixed before the signing run.

Figures of run 023 (sign-off unless named): setup +27.8 ps at SS, hold
+11.8 ps at FF in both modes, clock slew 34.0 ps at TT, port skew 16.9 ps,
IR drop 0.65%, power 94.55 mW at TT, 411,810 um of wire, 103,458 cells
and 13,293.4 um2, 95,856 cells after synthesis; the own clock report 45.4
ps of skew and 291.4 ps of insertion at SS, 27.3 and 181.8 ps at FF; the
own floorplan check 0 of 10,556 unit members outside their regions; the
ECO 172 hold buffers and 586 nets routed; the models within 0.46 ps of the
flat block.

Release 1.2
-----------

Release 1.2's patches (``eco/config_flag``), its ECO scripts, its sign-off
configuration and its views are in commit 323d0da. Main no longer holds them,
since release 1.3 has the flag in its RTL.

Release 1.2 marks rejected configurations. Bit 127 of every configuration
beat that leaves the block is 1 when the beat has N = 0 or d outside 1 to
64, and 0 otherwise, whatever the host sent in that bit (interface, section
Rejection flag). Data beats, the order, the framing and both latencies are
as in 1.1. In the RTL this is one line of ``puc_in_port``: bit 127 of
``bypass_beat`` becomes ``!config_ok``. Release 1.1's sources stay as they are;
the change stands as patches in ``eco/config_flag`` (RTL, reference model,
top-level testbench, control unit test), which make applies to a copy under
``build/eco/config_flag`` and synthesizes with the base's own script.

The layout is a metal-only ECO on release 1.1's final database, made on its
spare cells. ``eco/config_flag/rewire.py`` finds the head's bit 127 as the
bypass queue reads it and the pending configuration's hold
(``!(config_pop && config_ok)``, whose complement equals ``config_ok`` whenever
the queue loads), puts the spare inverter ``spare_095_invx2`` between them,
and moves the queue's seven pins onto its output. The four touched nets are
routed in a scratch session read from the DEF, with every other net held as
special wiring, and their wiring is spliced back (``flow/eco_route.py``,
``flow/eco_splice.py``). After each route the kit's DRC deck runs along the new
wires against the base (``scripts/eco_drc.py``), and a marker becomes a
keepout for another attempt, because the router passes over M3's corner
spacing to held wiring (run 018, ``runs/018-eco-trial.rst``). No cell is
added, removed, moved or resized, and no other net's wiring changes.

Release 1.2 is signed off by run 019: ``make signoff SIGNOFF_ARGS=--record
RUN=019`` on a clean clone of main at 323d0da, with no fast-forward. It
rebuilt release 1.1 from synthesis and the 1.2 ECO on it, and ran the
``signoff`` command on both configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff`` step of make signoff
     - ``--release``, with the locked limits in place
   * - ``quartzite_puc`` (release 1.1)
     - ``SIGNOFF PASS quartzite_puc: 29 passed; not applicable: lock, frozen, antenna, levels, faults``
     - ``SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``quartzite_puc_config_flag`` (release 1.2)
     - ``SIGNOFF PASS quartzite_puc_config_flag: 29 passed; not applicable: lock, antenna, levels, faults, record`` (run with ``--record``)
     - ``SIGNOFF PASS quartzite_puc_config_flag: 31 passed; not applicable: antenna, levels, faults``


The base's ``record`` check compared its figures with run 017's and passed,
and its ``rebuilt`` check passed on the views of release 1.1, so run 019
rebuilt release 1.1 equal to run 017. The ECO used one spare
(``spare_095_invx2``) and rerouted 4 nets; sign-off's ``frozen`` check found
0 cells added, removed, moved or resized and nothing changed in the base
layers, ports, pins, pin order, outline, clock tree, or on M8, M9 and the
vias V7 to V9. Setup is +13.5 ps at SS and hold +3.1 ps at FF on the ECO
database, as on the base (hold 3.073 against 3.076 ps). Every own check of the ECO and of the base passed but the clock check at SS (36.7 ps of skew against the plan's 30 ps, pending as in 1.1), so ``make signoff`` ended with ``sign-off failed: check-clock`` for each.

Still open in release 1.2: clock skew at SS (36.7 ps, as in 1.1, in
``signoff/pending``), the thin hold margin of 1.1 (+3.1 ps), and the items
that the README listed as open at 323d0da.

.. image:: ../runs/019-eco-area.png
   :alt: the ECO's area, run 019

The picture shows the ECO's area: cells in grey outline, spare cells in
blue, the used spare in red, the touched nets' wiring of release 1.1 in
grey-blue and their new wiring in orange.

Release 1.1
-----------

Release 1.1 is the block of run 017: ``make signoff SIGNOFF_ARGS=--record
RUN=017`` on a clean clone of main. The clone started at 365a1ab and was
fast-forwarded three times while it ran, each time before the stage that
reads the change: to 5dcfb85 (the ECO's slew margin) before its ECO stage,
to 698e44a (the spare report's trace of ``scan_en``) during the ECO, and to
488bf52 (the committed views) during the hand-off stage. So every stage of
the layout ran from the files of 488bf52, except that the place stage ran
the spare report in its earlier form, which only reads the database. The
RTL is unchanged since
release 1.0 (frozen at 1636aed); nothing in 1.1 changes the function.

The ``signoff`` step of ``make signoff`` ended in ``SIGNOFF PASS quartzite_puc:
28 passed; not applicable: lock, frozen, antenna, levels, faults, record``,
``rebuilt`` among the passes. The own checks that ``make signoff`` runs after
it were stopped, because the fast-forward had changed the spare report,
an input of the place stage, and make began to rebuild placement. The
rebuilt placement was byte-identical to the signed one, and the own checks
were then run by their make targets on the same build (``make
check-floorplan check-route model-check RUN=017`` and the ``scripts/checks.mk``
targets of ``make signoff-checks``). ``signoff run signoff/quartzite_puc.toml
--release`` on the same build, from the repository with the locked limits in place, gave
``SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults`` (lock, record and rebuilt compared and passed).

What changed from 1.0:

- **Spare cells.** 122 groups of one fixed mix (NAND2, NOR2, INVx1, INVx2,
  AOI21, OAI21, AOI22, OAI22, XOR2, BUFx2 and the scan flop SDFHx1), 1,342
  cells or 1.32% of the block's 101,439 standard cells, with 488 tie cells.
  91 groups stand on a grid over the core and 31 more over the control
  units (input port, flow, output port, each lane's loop control), so
  every register lies within 14.8 um of a whole group (target 20 um). The
  spare flops are sinks of ``clk`` in the scan chains with ``scan_en`` on their
  enable and only D tied; the gates have their inputs on tie cells, their
  outputs open, and are dont_touch with their ties. There are no spare
  clock gates. Specification, section Spare cells.
- **What the spares cost.** 193.8 um2 of cells (172.5 um2 of spares, 21.3
  um2 of ties). Power at the workload rose from 93.2 to 93.7 mW at TT in
  sign-off (+0.45 mW, which includes every other change of the layout);
  the spares and their ties alone draw 0.35 mW at TT with the clock
  running and default activity (``scripts/spare_power.tcl``).
- **Hand-off views.** The abstract obstructs M1 to M9 over the whole
  outline (the 1.0 abstract stopped 1.11 um short of the north edge,
  because ``write_abstract_lef`` bloats over the block's contents and not
  the die), and ``make model-check`` fails on an abstract with an open strip.
  One pair of timing models per corner holds both modes, written with
  ``scan_en`` free, and ``rst_n`` has an arc that a top can time. The
  read-back compares every port on its own in both modes, fails on a port
  that either reading leaves untimed, and fails on models with an arc
  removed. The abstract and the four Liberty models are committed under
  ``views/`` with a SHA-256 manifest of every view, and sign-off's ``rebuilt``
  check compares them with the build.
- **The undecided mutant is decided.** ``puc_in_port.sv:124`` is equivalent:
  a k-induction proof (``tests/proofs``, 17 s) shows that the order-token
  FIFO never holds 16 tokens under the link rules, so the guard that the
  mutant removes never acts.
- **Untimed endpoints named.** The stage-slack report lists its 18
  endpoints without a setup check by name and reason (synthesis
  constants, the reset synchronizer's tied inputs), counts spare flops'
  tied D pins as a class of their own, and fails on one it cannot
  explain.
- **ECO.** Every net is repaired to 20% under the slew limit before the
  ECO routes the block again. Run 016, the first build with spares, failed
  sign-off's slew limit on one 75-load net that read 307 ps before that
  second route and 365 ps after it.

Still open in release 1.1:

- clock skew among registers at SS: 36.7 ps against the plan's 30 ps
  (own clock check, ``signoff/pending``);
- hold at FF holds by +3.1 ps at sign-off, less than the +7.2 ps of 1.0:
  the ECO repairs to 10 ps and the second route took 7 ps of it back;
- the lanes are not fenced, and the fixed latency is promised for groups
  of whole bin rows only.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from run 019, release 1.2: the ``signoff`` run of
``quartzite_puc_config_flag`` on the ECO database (RTL 1636aed with the patches
of ``eco/config_flag``, commit 323d0da), and the own checks of the ECO, unless
the row says otherwise. The base of the same run, release 1.1, gave the same
layout figures as run 017 (sign-off's ``record``).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock at SS, 0.63 V, 100 C
     - 941 ps
     - setup slack +13.5 ps, routed, extracted
     - sign-off ``slack``
   * - hold at FF, both modes
     - no violation
     - hold slack +3.1 ps
     - sign-off ``slack``
   * - rejection flag in bit 127 of every forwarded configuration beat
     - 1 for N = 0 or d outside 1 to 64, whatever the host sent
     - every configuration beat of 12 bench runs, and the flag test's 14 beats in five places each
     - bench ``test=config +flag`` under sign-off, ``check-flag-mutants`` (9 of 9 caught)
   * - bin latency, port registers included
     - fixed, at most 20 cycles (release 1.2: exactly 20)
     - 20 cycles for every beat of the workload
     - bench ``test=workload`` under sign-off, ``goals``
   * - group throughput
     - 16,384 cycles (release 1.2: exactly)
     - 16,384 cycles
     - bench ``test=workload``, ``goals``
   * - bit-exact against the reference model
     - every bin
     - every bin of 12 bench runs, on RTL and both netlists
     - sign-off ``bench``, ``gatesim``
   * - ECO netlist against the patched RTL's synthesis
     - equal
     - proved
     - sign-off ``equiv``
   * - final netlist against the patched RTL
     - equal
     - every register, output and SRAM input paired and equal
     - sign-off ``rtl``
   * - metal only (goals)
     - no cell added, removed, moved or resized
     - 0 added, 0 removed, 0 moved, 0 resized
     - sign-off ``frozen``, ``goals``
   * - nets routed again (goal)
     - at most the 4 that the ECO touches
     - 4
     - sign-off ``frozen``, ``goals``
   * - held from the base
     - base layers, ports, pins, pin order, outline, clock tree, M8, M9 and the vias V7 to V9
     - unchanged
     - sign-off ``frozen``
   * - spares used
     - from the groups near the change
     - ``spare_095_invx2``, 0.8 um from the driver it takes; every register still within 14.8 um of a whole group
     - own spare ECO check
   * - paths through the touched nets
     - positive
     - setup +147.7 ps at SS, hold +67.1 ps at FF at worst
     - own path check
   * - DRC along the new wires
     - no new marker
     - none at 309 new wire shapes
     - own area DRC
   * - recursion
     - closes in 16 cycles
     - 16 stages (loop0 to loop15)
     - RTL
   * - every loop and output stage, setup at SS
     - positive
     - worst loop stage loop14 +13.5 ps, out1 +303.4 ps
     - own stage slack script
   * - size
     - about 50,000 cells, corrected to 97,000 at three lanes
     - 95,856 cells after synthesis
     - sign-off ``size``
   * - outline (goal)
     - die at most 27,996 um2
     - 235.656 x 118.800 um (27,995.9 um2)
     - sign-off ``goals``
   * - spare cells
     - at least 1% of the cells, every register within 20 um of a whole group
     - 1,342 (1.32%) in 122 groups, 121 whole after the ECO
     - own spare report (base), own spare ECO check
   * - clock skew at SS (plan target)
     - 30 ps
     - 36.7 ps (open)
     - own script
   * - clock insertion at SS (plan target)
     - 300 ps
     - 286.3 ps
     - own script
   * - clock slew at TT
     - at most 60 ps
     - 35.5 ps
     - sign-off ``clocks``
   * - port skew
     - at most 47 ps
     - 15.5 ps at SS
     - sign-off ``clocks``
   * - slew at every corner
     - at most 320 ps
     - 253 ps at worst
     - sign-off ``electrical``
   * - static IR drop per rail
     - within 2%
     - 0.58%
     - sign-off ``ir``
   * - power at the workload
     - recorded
     - 93.7 mW at TT
     - sign-off ``power``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - lines and branches covered
     - at least 90%
     - 98.4% and 97.7%
     - sign-off ``coverage``
   * - mutants caught
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; the survivor in control logic is release 1.1's, proved equivalent (``tests/proofs``)
     - sign-off ``mutants``
   * - committed views equal the build
     - equal
     - abstract and four Liberty models of ``views/config_flag`` equal
     - sign-off ``rebuilt``
   * - timing models against the flat block
     - within 2 ps, every port, both modes
     - 1.50 ps at most over 282 ports, SS and FF, both modes
     - own read-back (``make model-check-config-flag``)


The own clock check fails at SS on the plan's skew target, on the base and
on the ECO alike (the ECO leaves the tree as it is), so the own checks as a
whole end in failure; every other own check of both passed in run 019.
``signoff/pending`` lists that miss with its figure and cause.
CI passed on a clean clone of 323d0da, the commit of run 019, with an
empty HOME (``ci: 13 passed, 0 failed``, 26 minutes); the commits after it
change only records and documents.

Own checks of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cover what the ``signoff`` command does not measure. Each has been seen
to fail on a bad input. For the scripts of ``scripts/checks.mk``, its target
``check-bad-inputs`` does that in every ``make signoff``, and ``make
model-check`` fails on its cases under ``tests/cases/handoff``. ``make
check-route`` fails on ``tests/cases/route/drc_marker.rpt``, and the
floorplan check fails on the floorplan database given as the placed one
(no chains). Those two were run by hand and are not scripted. The model of
the credit loop (``model/pacing.py``) fails with ``--due 19`` and with
``--without-overdue``. The proofs of ``tests/proofs`` fail on a readout that
floods the link and on a lane stub that takes stray advances.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - run 017
   * - per-stage setup slack at SS, every loop and out stage, untimed endpoints by reason
     - ``scripts/stage_slack.tcl``
     - pass, loop14 +13.5 ps at worst; 140 endpoints without a setup check, each named: 12 and 3 constant bits of synthesis, 3 tied pins of the reset synchronizer, 122 spare flops' tied D
   * - register fan-out, through buffers and inverters
     - ``scripts/check_fanout.py``
     - pass, at most 32
   * - SLVT share
     - ``scripts/check_vt.py``
     - pass, 0.0%
   * - starting and final utilization
     - ``scripts/check_utilization.py``
     - pass, 51.67% at the start
   * - clock skew and insertion at SS and FF
     - ``scripts/clock_report.tcl``
     - fail at SS, 36.7 ps skew (insertion 286.3 ps); FF passes (23.4 ps, 177.9 ps)
   * - scan shift through all 8 chains, routed netlist
     - ``tests/scan/run.sh``
     - pass, 9,811 flops (122 spares) over 1,483 shift cycles
   * - four-state simulation, no control output unknown after reset
     - ``tests/xprop/run.sh``
     - pass
   * - spare cells: mix, placement, wiring, reach
     - ``scripts/spare_report.py``
     - pass, 1,342 spares in 122 whole groups, 14.8 um at most
   * - router markers after the last detailed route
     - ``make check-route``
     - pass, 0 markers
   * - floorplan and scan targets on the placed block
     - ``scripts/check_floorplan.py``
     - pass, 76 items
   * - abstract closed over the outline, timing models read back port by port
     - ``make model-check``
     - pass, abstract closed over M1 to M7, 1.51 ps at most; five bad inputs fail
   * - credit loop and gearbox, cycle by cycle
     - ``model/pacing.py``
     - pass in CI
   * - 16 order tokens never held, lane stub equal to the lane
     - ``make -f scripts/checks.mk check-proofs``
     - pass, k-induction of length 3 (19 s) and 4 (2 s); five bad cases fail


The block is one flat level, so there is no flat timing across a hierarchy
to check.

The ECO of release 1.2 has these own checks, run by ``make
signoff-checks-config-flag`` (and ``check-flag-mutants`` by make signoff) on
the ECO database of run 019. Each has a bad input that fails in the same
target, except the stage-slack, fan-out, clock and scan checks, whose bad
inputs run on the base.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - run 019
   * - spares used and every other spare against the base, every pin connection, nets rerouted, reach over the groups still whole
     - ``scripts/check_spare_eco.py``
     - pass, ``spare_095_invx2`` used, 9 pin changes as listed, 121 groups whole, 14.8 um at most; four bad inputs fail
   * - setup at SS and hold at FF through the touched nets
     - ``scripts/eco_paths.tcl``
     - pass, +147.7 ps and +67.1 ps at worst; a list naming a missing net fails
   * - the kit's DRC deck along the new wires, against the base
     - ``scripts/eco_drc.py``
     - pass, no new marker at 309 new wire shapes; an M7 sliver over a new wire fails
   * - flag-line mutants against the bench and the control unit test
     - ``scripts/flag_mutants.sh``
     - pass, 9 of 9 caught, and the patch as it stands passes the flag test, the configuration test and the control unit test
   * - per-stage setup slack at SS
     - ``scripts/stage_slack.tcl``
     - pass, loop14 +13.5 ps, out1 +303.4 ps
   * - register fan-out
     - ``scripts/check_fanout.py``
     - pass, at most 32
   * - clock skew and insertion at SS and FF
     - ``scripts/clock_report.tcl``
     - fail at SS, 36.7 ps skew (insertion 286.3 ps); FF passes (23.4 ps, 177.9 ps), as on the base
   * - scan shift through all 8 chains
     - ``tests/scan/run.sh``
     - pass, 1,483 shift cycles
   * - four-state simulation of the patched RTL
     - ``tests/xprop/run.sh``
     - pass
   * - router markers of the ECO's route
     - ``make check-route``
     - pass, 0 markers in the last attempt of the scratch route
   * - abstract and timing models read back against the flat ECO block
     - ``make model-check-config-flag``
     - pass, 1.50 ps at most over 282 ports; five bad inputs fail

Release 1.0
-----------

Release 1.0 is the block of run 015: ``make signoff SIGNOFF_ARGS=--record
RUN=015`` on a clean clone of main, whose stages ran from the files of
ee2f12d, with the RTL frozen at 1636aed. The ``signoff`` command ended in
**SIGNOFF PASS** (27 checks passed; the clone had no lock beside it to
compare). The release contains the RTL and its
testbench, the constraints of both modes, the flow that rebuilds the block
from this repository under make, and the hand-off views that ``make
handoff`` writes into ``build/handoff`` (GDS, abstract LEF, Liberty models at
SS and FF, the final netlist, SPEF at each corner, and an SDC for each mode
and corner with the port budgets as numbers). ``doc/integration.rst`` tells
chip integration how to use them.

``signoff run signoff/quartzite_puc.toml --release`` on the same build, from
the repository with the locked limits in place, compared the lock and the
record as well and gave ``SIGNOFF PASS quartzite_puc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``.

The ``signoff`` command signs the block off. The project's own clock check
still fails at SS on the plan's skew target, so ``make signoff`` as a whole
ends in failure and the block is not signed off against every own target.

Still listed as misses in release 1.0:

- clock skew among registers at SS: 43.3 ps against the plan's 30 ps (own
  clock check, ``signoff/pending``), after three attempts;
- one mutant in control logic survives with its reason open (the input
  port's configuration pop guard, which needs 16 tokens held; a bounded
  check of 50 edges is too short to decide it), and one more that no input
  can show;
- the lanes are not fenced, and the fixed latency is promised for groups
  of whole bin rows only.

Targets and results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from run 015 and its ``signoff`` run, unless the
row says otherwise.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock at SS, 0.63 V, 100 C
     - 941 ps
     - setup slack +29.6 ps, routed, extracted
     - sign-off ``slack``
   * - hold at FF, both modes
     - no violation
     - hold slack +7.2 ps
     - sign-off ``slack``
   * - bin latency, port registers included
     - fixed, at most 20 cycles
     - 20 cycles for every beat of the workload
     - bench ``test=workload`` under sign-off
   * - group throughput
     - 16,384 cycles
     - 16,384 cycles
     - bench ``test=workload``
   * - bit-exact against the reference model
     - every bin
     - every bin of 12 bench runs, on RTL and both netlists
     - sign-off ``bench``, ``gatesim``
   * - final netlist against the synthesized one
     - equal
     - proved
     - sign-off ``equiv``
   * - final netlist against the RTL
     - equal
     - every register, output and SRAM input paired and equal
     - sign-off ``rtl``
   * - recursion
     - closes in 16 cycles
     - 16 stages (loop0 to loop15)
     - RTL
   * - every loop and output stage, setup at SS
     - positive
     - worst loop stage loop6 +29.6 ps, out1 +301.7 ps
     - own stage slack script
   * - size
     - about 50,000 cells, corrected to 97,000 at three lanes
     - 95,874 cells after synthesis
     - sign-off ``size``
   * - outline (goal)
     - die at most 27,996 um2
     - 235.656 x 118.800 um (27,995.9 um2), 51.67% starting utilization
     - sign-off ``goals``, own utilization script
   * - SLVT share
     - at most 28% of cells
     - 0.0%
     - own script
   * - register fan-out
     - at most 32 inputs
     - at most 32 (39 registers cloned, 89 clones; largest before 350)
     - own script
   * - clock skew at SS (plan target)
     - 30 ps
     - 43.3 ps (open)
     - own script
   * - clock insertion at SS (plan target)
     - 300 ps
     - 281.7 ps
     - own script
   * - clock slew at TT
     - at most 60 ps
     - 35.6 ps
     - sign-off ``clocks``
   * - port skew
     - at most 47 ps
     - 11.9 ps at SS
     - sign-off ``clocks``
   * - slew at every corner
     - at most 320 ps
     - 292 ps at worst (SS)
     - sign-off ``electrical``
   * - static IR drop per rail
     - within 2%
     - 0.57% on VSS, 0.58% on VDD
     - sign-off ``ir``
   * - power at the workload
     - recorded
     - 93.2 mW at TT
     - sign-off ``power``
   * - DRC and LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - lines and branches covered
     - at least 90%
     - 98.4% and 97.7%
     - sign-off ``coverage``
   * - mutants caught
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``
   * - timing models against the flat block
     - within 2 ps
     - 0.94 ps at most, SS and FF
     - own read-back (``make model-check``)


``make signoff`` itself ended in failure, because the own clock check fails
at SS; every other own check passed. ``signoff/pending`` lists that miss with
its figure and cause. CI passed on a clean clone of 1f0c90b with an empty
HOME (``ci: 10 passed, 0 failed``, 18 minutes); the commits after it change
only the README and a run record.
