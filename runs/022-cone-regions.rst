Run 022: gates placed by the ends of their cones, the development build of release 1.3
======================================================================================

Run 022 built release 1.3 from synthesis to the hand-off views in an empty
build folder (8 threads), from the files of c87c2a7. It answers runs 020
and 021, whose pending configuration's paths crossed the core four times.
Three changes went in together:

- **Gates by the ends of their cones** (``flow/regions.py``,
  ``cone_choice``). A gate of no unit whose inputs come from registers,
  ports or macros of one region, and whose output reaches registers of
  that region too, stands in that region; with several such regions, the
  one that most of its inputs come from alone. Every other gate still
  joins the region of most of its loads. In runs 020 and 021 the gates of
  ``config_ok`` and ``config_pop`` read only the input port's registers,
  but most of their loads were the output port's queues (bit 127 of the
  bypass beat, the order tokens), so they stood in the east strip, and the
  path from the input port's FIFO to ``u_in_port.pending_*`` went east,
  west, east and west again. The rule moved 1,007 gates (90.6 um2) from the
  east strip to the west on this netlist, and the widths were derived
  again with it from run 019's final cell area (``scripts/region_widths.py``):
  320, 1,075, 1,076, 1,070 and 663 sites (17.280, 58.050, 58.104, 57.780
  and 35.802 um), each at 54.2 to 54.4%.
- **No weak buffer in the ECO's slew repair.** BUFx2 and BUFx3 are kept
  out of it, after runs 020 and 021 put a BUFx2 on a 147 um wire there.
- **The ECO's route runs again** with the held nets of any router marker
  among the touched nets, up to three attempts (``eco_route_attempts``),
  after run 021 kept one M2 short between a touched and a held net. The
  ECO was changed twice more in this run (below).

Stages
------

Figures are the flow's own reports of this build.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other figures
   * - placement (ideal clocks)
     - -678.4 ps (``u_out_port.out_fifo[0][18]``, from lane 0's results; run 021's placement -636.0 ps there)
     - -4.4 ps before repair
     - region densities 52.3 to 54.6%; the pending configuration's worst path -90.6 ps in the west strip alone (``scripts/path_regions.tcl``), against -483.0 ps and 13 changes of region on run 021's placement
   * - clock tree and repair
     - -2.4 ps, TNS -6.5 ps (``u_flow.null_count[2]``)
     - +8.6 ps
     - run 021: -41.0 ps, TNS -2,717 ps; 101,655 cells
   * - global route with repair
     - +20.6 ps (after the reroutes -11.9, +6.8, +18.7 and +20.6 ps)
     - +12.0 ps
     - ``repair at global route ends short after 3 rounds``; overflow 0; 546,133 um of estimated wire (run 021: 728,040 um); 1,865 s
   * - detailed route, extracted
     - +27.7 ps
     - +6.5 ps with ``scan_en`` free
     - 0 router markers, 0 slew misses, 411,687 um of wire (run 021: 593,483 um; run 019: 393,495 um); 1,027 s
   * - ECO, first (extraction in its session, scratch route)
     - no setup repair (setup met)
     - repair to 12 ps: 172 hold buffers
     - 567 nets routed again (224 of them for wiring over a new or moved cell), ``ECO route attempt 1: 0 router markers, 0 held nets in them``; 725 s
   * - final (flow's own timing, extracted per corner)
     - +27.7 ps, TNS 0
     - +11.6 ps in functional mode, +11.6 ps with ``scan_en`` free
     - 103,458 cells, 13,293.4 um2
   * - hand-off views
     - -
     - -
     - abstract equal to release 1.1's byte for byte, four timing models new; committed as release 1.3's views (5f9b6d8), and again after the last ECO (6a0d583)

Containment on the final database (``scripts/check_floorplan.py``): 0 of
10,556 unit members outside their regions, 921 clones judged by their
loads, every cell in its own region; densities 57.9% (west), 56.0%, 56.2%,
56.1% (lanes) and 58.4% (east).

Clock tree (own clock report on the final database after the first ECO):
at SS 45.5 ps of skew among 9,818 registers and 291.3 ps of insertion at
most (mean 267.4 ps); at FF 27.4 ps and 181.7 ps. After the last ECO
(below), whose route moved one clock branch: 45.4 ps and 291.4 ps at SS,
27.3 ps and 181.8 ps at FF. The third attempt's tree; the
plan's 30 ps at SS is still missed (``signoff/pending``).

.. image:: 022-placement.png

The placement, coloured by unit, with the five regions outlined in white
and the spare groups in pink. ``022-route.png`` is the routed block.

What the run decided
--------------------

- The cone rule took the pending configuration's paths out of the east
  strip and setup from -61.3 ps (run 021) to +27.7 ps at SS, with less
  wire (411,687 um routed against 593,483 um).
- Detailed routing read setup 7.1 ps better than global route, where runs
  020 and 021 lost 28.2 and 43.5 ps on the long crossing wires.
- The ECO repaired hold only, and its first, scratch-session route reported
  no marker; the ``signoff`` command found its faults (below).
- The tree is the third attempt's, at 45.5 ps of skew.

The worst paths of the placed database still include some that pass the
core more than once: the order tokens' write (``u_out_port.token_write``,
-61.7 ps at placement) and token queue (``u_out_port.token_fifo``), from
the input port's head through a gate in the east strip, back to the west
strip and east again. A gate that reads both strips and feeds both has
two common regions, and one input from each gives no majority, so it
stays with its loads. They meet timing on the final database, whose worst
setup path is +27.7 ps.
A tie rule by logic depth was tried on a copy of this placement at 4
threads and sent the pending configuration's path through the east strip
again (-217.0 ps at placement); it was not kept.

Sign-off on the development build
---------------------------------

``signoff run signoff/quartzite_puc.toml`` on this build (6 jobs, with the
views of 5f9b6d8) ended ``SIGNOFF FAIL quartzite_puc (not signed off): 26
passed; failed: routing, drc, lvs, record``. Its ``slack`` passed with
+27.7 ps of setup at SS and +11.6 ps of hold at FF in both modes, as the
flow read. The router check found, among others, 24,085 ``Min_Area`` on M2
and 4,296 ``Corner_Spacing`` on M3, and the deck 20,946 ``V1.M2.EN.2``,
spread over the whole block and over nets that the ECO had not touched.
``record`` failed because this configuration's recorded figures were still
run 017's (cell area 12,852 um2, wire 393,895 um).

Cause: the ECO extracted its parasitics in the session that then wrote its
database, and OpenRCX orders every net's wire as it extracts. Every one of
102,198 wired nets differed from the routed database afterwards in its
encoding, with the router's patches gone. On a 15 um square the router's
own check (``drt::check_drc``) counted 4 markers on the routed database,
22,840 on the ECO's database before its route of the touched nets, and
23,189 on the routed database read, extracted and written again with
nothing else done. Runs 020 and 021 had the same fault; neither was given
to the ``signoff`` command. The final stage had it right: it writes its
database before it extracts.

Fix: the ECO extracts in a session of its own (``flow/extract.tcl``) and
reads the SPEF. The signing run 023 started at 5f9b6d8 was stopped in its
clock-tree stage, because it would have built the same fault.

The ECO again, extraction apart
-------------------------------

The ECO, final and hand-off stages were run again with that fix. The
ECO's database then had 4 markers of the router's own check on the same
15 um square, as the routed one, and the views came out byte for byte as
committed. ``signoff run --only routing,drc,lvs`` on it: ``lvs`` passed (7
of 7); ``routing`` failed with 85 markers, 22 ``Corner_Spacing`` on M2, 52
on M3 and end-of-line rules on M4 and M5, and ``drc`` with 5 ``M2.S.6``,
14 ``M3.S.6`` and 2 ``M4.S.2``. Every one of the 85 names a net that the
ECO routed. The router keeps only the plain spacing to special wiring,
and the scratch session held every other net as special wiring, so the
touched nets broke corner and end-of-line rules against held wiring with
no marker in the scratch route. Over the whole die, the router's own check
(``drt::check_drc``) counted 240 markers on the routed database, where the
router had counted none at the end of its route, and 332 on the ECO's.

Two ways were tried on that database:

- The held nets of each new marker routed too, in up to three scratch
  routes: 96, 57 and 49 new markers with a touched net, since each
  rerouted held net met other held wiring in turn. Not kept.
- The touched nets routed in a session of their own with every other net
  as regular routed wiring, three router iterations, 4 threads (a test
  outside the flow, on the 692 nets of the last scratch attempt): 3
  markers left, 14 untouched nets with changed wiring, 12 markers of the
  whole-die check that the routed database did not have, all three on one
  net each (end of line and spacing on M3). Kept, with the route's usual
  iteration limit so that it can clear its own markers.

The ECO now routes that way (``flow/eco_route.tcl``), checks the whole
rerouted database against the routed one (``flow/eco_check.tcl``), routes
the nets of any new marker again (``eco_route_attempts``), puts the markers
left into the router's report, and lists the neighbours that the router
moved (``flow/eco_moved.py``).

The ECO, final and hand-off stages were run a third time with it, from the
files of 582d172:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair
     - as before: setup +27.7 ps and hold +6.5 ps with ``scan_en`` free before it, 172 hold buffers, 567 nets touched (224 for wiring over a new or moved cell)
   * - route, attempt 1
     - ``ECO route attempt 1: 0 router markers in its route, 6 of the check's markers new, 1 untouched nets in them``: a corner spacing on M2 between ``clock_branch_net_3_44`` and ``net17275``, and five markers of one touched net, ``net16743``, at (209.48, 48.19) um on M3 (end of line and spacing)
   * - route, attempts 2 and 3
     - ``5 of the check's markers new, 0 untouched nets in them``: the corner spacing cleared, ``net16743``'s five markers at the same place each time
   * - summary
     - ``router check: 240 markers on the routed database, 5 of the rerouted database's new``; ``eco_moved: 3 of 102197 untouched nets with changed wiring`` (``_014241_``, ``net16845``, ``_039067_``); 568 nets routed by the ECO; 2,570 s
   * - final (flow's own timing)
     - setup +27.8 ps at SS, hold +11.7 ps at FF in functional mode and with ``scan_en`` free; 103,458 cells, 13,293.4 um2

``net16743``'s markers are of the kind that the whole-die check finds on
the routed database too (198 of its 240 markers name one net each, where
the router counted none); the router marker check reads them from the
ECO's report and fails. The third attempt repeated the second, since the
route repeats exactly.

The model read-back (``make model-check RUN=022``) on this build: 282
ports within 2 ps in functional mode at SS and FF and in shift mode at FF,
and ``FAIL model_check: slow shift scan_en hold slack 34.68 ps from the
model, 32.00 ps flat`` (34.52 and 31.83 ps on the build of the first ECO);
its five bad inputs failed as they must. The router marker check failed
on the 5 markers of ``net16743``. The floorplan check passed (90 of 90),
the clock check failed at SS on 45.4 ps of skew as above.

``signoff run signoff/quartzite_puc.toml`` (8 jobs, without ``--record``)
on this last build, with its views committed at 6a0d583: ``SIGNOFF FAIL
quartzite_puc (not signed off): 29 passed; failed: record; not
applicable: frozen, antenna, levels, faults``. ``record`` compares with
run 017's figures in ``runs/signoff.csv`` (``fail cell_area_um2: 13293,
recorded as 12852 (within 257)``, ``fail wire_length_um: 4.1182e+05,
recorded as 3.939e+05``); ``routing``, ``drc``, ``lvs``, ``slack``,
``rebuilt`` and the rest passed. Its figures: ``setup_slack_ns=0.027826
hold_slack_ns=0.011805 power_mw=94.55 wire_length_um=4.1182e+05
cell_area_um2=13293 synth_cells=95856 timed_endpoints=42534``. The signing
run (``make signoff SIGNOFF_ARGS=--record``) renews the recorded figures.

The timing models' input capacitance
------------------------------------

The read-back's miss above had one cause. In the top, the driver of
``scan_en`` saw 9.25 fF (``scan_en (in)``, 19.67 ps) where the flat block's
saw 7.81 fF (17.20 ps), both with the SDC's 4 fF. ``write_timing_model``
wrote the pin's capacitance as 5.2498 fF, the high end of the flat load
(``report_net scan_en``: ``Pin capacitance: 7.4158-8.8589``, ``Wire
capacitance: 0.3909``), and OpenSTA's hold reading takes the low end of
the ASAP7 pins' capacitance ranges (``BUFx16f_ASAP7_75t_R`` A:
``rise_capacitance_range (1.54164, 2.1762)``). The two paths were the same
cells with the same delays otherwise, in both modes.

Fix (1240635): ``flow/handoff_model.tcl`` writes each input pin's flat
range as ``rise_capacitance_range`` and ``fall_capacitance_range`` and
stops if the high end is not the capacitance that ``write_timing_model``
wrote. That stop fired once on its first version, which read a bus
group's 0 fF as the capacitance of the pin before it (``in_data[0] has
0.0000 fF from write_timing_model and 1.1360 fF flat``); bus groups are
now skipped. The hand-off and the read-back run again on this build
(``make handoff``, ``make model-check``): ``PASS model_check`` for all
four corner and mode pairs, 0.46 ps at most over 282 ports (``scan_en``
hold 31.93 ps against 32.00 ps flat), the five bad inputs failed as they
must, and sign-off's ``rebuilt`` (``--only rebuilt``) passed on the new
views.

The ECO a fourth time: neighbours of a repeated marker
------------------------------------------------------

Since the route repeats exactly from the same nets, the ECO now routes
the untouched nets within 0.5 um of a marker too when every net of its new
markers is routed already, and ends its attempts when there is no net to
add (7be6039). The ECO, final and hand-off stages ran again on this build,
8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair
     - as before: 567 nets touched, 172 hold buffers
   * - route, attempts 1 and 2
     - as before: 6 new markers and 1 untouched net in them, then ``net16743``'s five
   * - neighbours
     - ``every net of its new markers is routed already; 18 untouched nets within 0.5 um of them``, one of them ``clock_free_399``, a leaf net of the clock tree
   * - route, attempt 3
     - ``ECO route attempt 3: 0 router markers in its route, 0 of the check's markers new, 0 untouched nets in them``
   * - summary
     - ``router check: 240 markers on the routed database, 0 of the rerouted database's new``; ``eco_moved: 5 of 102179 untouched nets with changed wiring`` (``_000535_``, ``_014241_``, ``_017198_``, ``net16845``, ``_039067_``); 586 nets routed; 2,912 s
   * - final (flow's own timing)
     - setup +27.8 ps at SS, hold +11.7 ps at FF, as before
   * - router marker check
     - ``PASS check-route: no router marker in build/eco/drc.rpt``

The views changed with the database and were committed again (7be6039).

``signoff run signoff/quartzite_puc.toml --only
routing,drc,lvs,slack,clocks,rebuilt,electrical`` (4 jobs) on that build:
``SIGNOFF PARTIAL quartzite_puc (not signed off): 7 passed``, with
``figures: wire_length_um=4.1181e+05 period_ns=0.941
setup_slack_ns=0.027826 hold_slack_ns=0.011805``. The other checks were
not run on it; the signing run 023 runs them all.
