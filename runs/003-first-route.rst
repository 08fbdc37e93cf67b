Run 003: clock tree, routing and the first GDS
==============================================

This run starts from the placed database of run 002 (commit c5e37f8, the
same RTL as 557fffa) and takes it through the clock tree, timing repair,
global and detailed routing, an ECO, fill, extraction, GDS and the hand-off
views.
The stages were run one by one from the command line with the scripts
under ``flow/``, not through ``make``.

.. image:: 003-route.png

What the tree builder did
-------------------------

The SRAM clock pins (``rclk`` and ``wclk`` of all eight macros) are taken
off ``clk`` before the tree is built. The tree builder then treats the 26
clock gates (six per lane and one per port) as macro sinks on a tree of
their own and the 3,666 free registers as a second tree, and builds a
separate tree under each gated net::

   [INFO CTS-0011]  Clock net "clk" for macros has 26 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3666 sinks.
   [INFO CTS-0010]  Clock net "u_lane\[3\].clk_loop8" has 496 sinks.
   [INFO CTS-0010]  Clock net "u_lane\[3\].clk_history" has 5 sinks.
   [INFO CTS-0036]  inserted 17 delay buffers

The two are balanced only coarsely by the 17 delay buffers at the top. At
SS the gated branches pass about 200 ps of tree before their gate and 130
ps behind it, and the history gates, with five or six flops each, are
delayed by about 100 ps to match. The register skew therefore comes mostly
from gated against free branches.

Three variants of the tree were compared on the placed block at SS
(placement parasitics, ``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1

   * - tree
     - tree cells
     - insertion min / mean / max (ps)
     - skew (ps)
   * - tool's clustering, BUFx8 and BUFx12
     - 2,908
     - 318 / 375 / 421
     - 103
   * - same with ``-balance_levels``
     - 2,908
     - 318 / 375 / 421
     - 103
   * - BUFx12 at the clk pin ahead of the tree
     - 2,525
     - 459 / 652 / 879
     - 420
   * - clusters of 10 flops within 30 um (kept)
     - 1,516
     - 317 / 368 / 405
     - 87

A buffer at the pin made the tool treat its output as one more gated net
and insert 382 delay buffers, so it was dropped. The kept tree misses both
targets of the plan (30 ps of skew and 300 ps of insertion at SS).

SRAM clock branch
-----------------

Each SRAM gets a BUFx4 next to its clock pins, fed from the free tree
buffer whose FF arrival plus about 70 ps of branch delay lands the pins 50
ps ahead of the lane's mean. The tree levels are coarse, so the leads come
out between 25 and 57 ps at FF and 45 to 101 ps at SS
(``build/cts/macro_clock.txt`` and ``clock_ss.log``).

Repair
------

Setup was met after the tree with 18 Vt swaps. The first repair round
(run 003a) then met hold at FF with 4,233 hold buffers (RVT, since SLVT is
kept out of hold repair), and global routing started. The router warned::

   [WARNING GRT-0281] Net scan_en has a large fanout of 11052 terminals.

Both SDCs hold ``scan_en`` constant, so repair had left the enable of every
scan flop and clock gate on the input port. The router spent seven minutes
in its third overflow iteration and was stopped. In the second round the
case analysis was lifted for the whole repair, which timed ``scan_en`` at
the functional period and gave 10,619 failing SE endpoints at -1,180 ps.
That is not a real path (the enable changes only around shift at 10 ns),
so that round was stopped too. The third round lifts the case analysis for
``repair_design`` (865 buffers on the enable) and for hold repair only.

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - run 002 (placed)
     - 003a (first repair)
     - 003c (kept)
   * - setup WNS at SS
     - -34.7 ps (ideal clock)
     - +8.0 ps
     - +9.0 ps
   * - hold WNS at FF
     - -12.5 ps (ideal clock)
     - +6.3 ps
     - -13.9 ps (TNS -63.7 ps)
   * - cells
     - 116,844
     - 122,606
     - 123,378
   * - cell area
     - 14,443 um2
     - 15,028 um2
     - 15,279 um2
   * - RVT / SLVT share
     - 0 / 0
     - 3.4% / 0.0%
     - 4.0% / 0.0%

In the kept round, hold repair stopped with RSZ-0064 at the head of scan
chain 7. Its path comes from ``scan_in[7]``, whose budget counts from the
mean clock arrival, to a flop clocked 46 ps later at FF::

   190.1  190.1   clock network delay (propagated)
   ...
   236.2  236.2   clock network delay (propagated)
                              -13.9   slack (VIOLATED)

The same spread puts port registers outside the 30 ps that sign-off allows
around the mean. The global-route stage repeats hold repair and cleared
it.

Routing
-------

With the enable buffered, global routing took 30 s and left no overflow at
the platform's 0.25 adjustment. The block uses little of its routing::

   M2              815449        273959           33.60%             0 /  0 /  0
   M3             1095717        309509           28.25%             0 /  0 /  0
   M4              842670        106129           12.59%             0 /  0 /  0
   Total          4698437        721415           15.35%             0 /  0 /  0

Repair on global-route parasitics added 733 hold buffers and left setup at
-4.8 ps on two log2 endpoints. Detailed routing took 22 minutes on 8
threads and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The antenna check is clean by construction, because the ASAP7 technology
LEF has no antenna rules.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement RC)
     - global route (estimated RC)
     - routed (extracted RC)
   * - setup WNS at SS
     - +9.0 ps
     - -4.8 ps (TNS -5.6 ps)
     - +33.1 ps
   * - hold WNS at FF, functional
     - -13.9 ps
     - -0.0 ps
     - -2.7 ps (TNS -8.4 ps)
   * - hold WNS at FF, shift SDC
     - not timed
     - not timed
     - +3.9 ps
   * - cells (taps, fill, macros aside)
     - 123,378
     - 124,133
     - 124,133
   * - cell area
     - 15,279 um2
     - 15,336 um2
     - 15,336 um2

The routed block has 471,404 filler cells in all three flavours, SLVT at
0.1% of all standard cells and RVT at about 4% of logic (hold buffers). The
remaining functional hold misses are three SI pins and two west port
registers, by up to 2.7 ps, which the ECO stage is meant to clear.

ECO
---

The first ECO repaired hold on the extracted database (71 buffers) and
then routed only the touched nets incrementally. The router reported
connectivity breaks on about 12,000 nets it had not been given and
crashed::

   Error: checkConnectivity break, net clknet_leaf_171_clk_regs
   rc=139

The ECO now takes every signal wire off after the repair and routes the
block again from a fresh global route. That round took 26 minutes, ended
with no router marker, and the final views were written from it.

.. list-table::
   :header-rows: 1

   * - figure, extracted RC
     - routed
     - after the ECO
   * - setup WNS at SS
     - +33.1 ps
     - +30.1 ps
   * - hold WNS at FF, functional
     - -2.7 ps (5 endpoints)
     - -0.7 ps (1 endpoint)
   * - hold WNS at FF, shift SDC
     - +3.9 ps
     - +6.8 ps
   * - router markers
     - 0
     - 0
   * - cells / cell area
     - 124,133 / 15,336 um2
     - 124,204 / 15,341 um2

The last miss is an SI pin in the output port
(``u_out_port.bypass_fifo[2][104]``), repaired with 5 ps of margin on the
routed RC but 0.7 ps short once routed again.

The GDS streams the DEF with the platform's layer map and the cell layouts
of all three flavours. It holds 1,101,270 via instances and the SRAMs as
empty cells (the kit has no layout for them). The timing models show the
corners apart, for example ``out_valid`` clock-to-output of 357 ps at SS
and 213 ps at FF at the smallest load.

Stage times were about 4 minutes for the tree, 1 for the SRAM branch, 4
for repair, 17 for global route with its repair, 22 for detailed route, 4
for fill, views and extraction, 2 for the final timing, 3 for the GDS and
1 for each timing model.

Not run or not met
------------------

The tree misses the plan's targets for skew (87 ps at SS) and insertion
(405 ps at SS). Port registers were up to 46 ps from the mean arrival at
FF after the tree, against the 30 ps that sign-off allows, so its clock
check is expected to fail. Functional hold at FF misses by 0.7 ps on one
endpoint after the ECO. The first ECO (incremental routing of the touched
nets) crashed, and the full reroute that replaced it is slow. Run 004 is
the sign-off of the database from before the ECO. The database after the
ECO has not been signed off, the project checks of ``scripts/checks.mk``
and ``make signoff`` were not run, and the stages have not yet been run
through ``make``.
