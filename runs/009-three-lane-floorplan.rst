Run 009: three-lane floorplan and power grid
============================================

This run takes the block from four lanes and eight SRAMs to three lanes and
six SRAMs. The netlist is a stand-in: the RTL of commit 01eb3de with
``LANES = 3`` in the top level and its four-lane check removed. Its lanes and
SRAMs are the final ones, its input gearbox and output packer are not, so
the figures below judge the floorplan, the grid and the flow, not the
function. The run is ``make synth floorplan place cts route eco final`` on
8 threads with that RTL given on make's command line (``RTL=...``), from an
empty ``build/``. Synthesis, floorplan and placement ran first on commit
1ae0c44 with the four-lane grid, and the flow ran again from the floorplan
on with the grid of commit b88c41c.

.. image:: 009-placement.png

The picture is the placed block, each cell coloured by its unit. Flat
synthesis names only registers after their module, so a gate or repair
buffer takes the unit of most of its neighbours over nets of at most 16
pins; all but 88 of 91,622 cells get a unit that way. The SRAMs are drawn in
a pale shade of their lane's colour.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (four lanes)
     - run 009 (three lanes)
   * - cells after synthesis
     - 118,972
     - 92,634
   * - flops after synthesis
     - 11,009
     - 9,062
   * - cell area after scan swap
     -
     - 11,186.4 um2
   * - macro area
     - 2,247 um2
     - 1,685.4 um2
   * - core
     - 250.776 x 127.440 um
     - 221.616 x 112.320 um (24,891.9 um2)
   * - die
     -
     - 230.256 x 116.640 um (26,857.1 um2), 1.974:1
   * - starting utilization
     - 52.1%
     - 52.07%
   * - lane column
     -
     - 65.872 um between the two 12 um port strips
   * - gaps between back-to-back SRAMs
     -
     - 0.064 um (lanes 0 and 1) and 0.010 um (lanes 1 and 2), blocked

Only ``lanes`` in ``flow/config.tcl`` changed. The macro, outline and pin
steps find the SRAMs, the netlist's area and the ports by query. The height
is rounded to the 2.16 um grid (112.32 um, 52 rows of 2.16 um), which leaves
the core at 1.973:1. The floorplan check passes 76 items on the placed block.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup WNS and TNS at SS (ideal clocks)
     - +42.6 ps, 0
   * - hold WNS at FF, before repair
     - -12.8 ps
   * - least stage slack
     - loop0 +42.6 ps, entry2 +46.1 ps, loop6 +54.4 ps
   * - cells after repair
     - 91,622 (11,426.4 um2), 53.04% of the core with taps and macros
   * - timing-driven repair in global placement
     - +2.4% area
   * - registers cloned
     - 45 (97 clones)
   * - scan chains
     - 8 x 1,144 to 1,145 flops
   * - detailed placement
     - max displacement 10.0 um, HPWL +6%

.. list-table:: Where each unit sits, x from the core's west edge
   :header-rows: 1

   * - unit
     - cells
     - x at 10%, 50%, 90% of its cells (um)
     - its column (um)
   * - lane 0
     - 24,272
     - 6.8, 34.9, 62.0
     - 12.0 to 77.9
   * - lane 1
     - 24,577
     - 89.2, 118.0, 150.0
     - 77.9 to 143.7
   * - lane 2
     - 24,655
     - 132.5, 177.8, 211.4
     - 143.7 to 209.6
   * - input port
     - 5,501
     - 5.2, 44.1, 82.5
     - 0 to 12.0
   * - output port
     - 12,091
     - 74.2, 162.9, 214.7
     - 209.6 to 221.6

The lanes run west to east in order, and each sits under its own SRAMs in
the south, but two things are off. Lane 1 reaches east over lane 2's west
SRAM, whose pins face lane 1's logic. The output port lies in a band from
the middle of lane 0's column to the east edge and cuts lane 2 in two, and
the input port reaches into lane 0's column. The output port cannot fit its
strip: its 1,774 um2 of cells against 1,348 um2 of strip would need about
3,500 um2 at the placement density of 0.62. The input port's 825 um2 just
fits its own strip.

Guides were tried and not kept, since the placer offers no soft one:

- Regions from OpenDB (``dbRegion_create``, a box over each lane's column,
  every lane cell in its region's group) stop global placement with
  GPL-0301 (the top level at 125%). The placer keeps every other cell out of
  a region, whatever its type (INCLUSIVE and SUGGESTED alike), so the ports
  and free cells had only the two strips. Padded as the flow pads them, the
  cells fill 61.5% of the free core against a density of 0.62, so a fence
  for every unit has no slack either: lane 2's column would have to hold
  lane 2 and the output port at about 73%.
- Seeding each unit at the middle of its own area and skipping the
  placer's initial placement: seeds spread over the areas made such long
  wires that the first timing-driven repair added 45% of area; seeds in a
  clump per unit were washed out, and the ports ended nearer the middle than
  without seeds.

Power grid
----------

Sign-off's ``ir`` check feeds each net over its M9 block pins, uses the kit's
sheet and via resistances (M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463,
M6 0.38, M7 to M9 0.401 ohm a square; V1 to V3 17.2, V4 and V5 11.8, V6 and
V7 8.2, V8 6.3 ohm a cut) and the workload's power of each instance at TT
and 0.7 V, with each SRAM at its Liberty power plus 1.5 mW (7.35 mW). The
placement-stage estimate here is OpenROAD's ``analyze_power_grid`` on the
placed block set up the same way, except for the cells' power, which at
placement has no workload: each cell takes the average power of its master
from sign-off's per-instance figures of a four-lane routed block with the
four-lane grid. Masters that block does not use take OpenSTA's power at an
activity of 0.1. The cells so modelled draw 39.0 mW. The grids were
compared at that power; the chosen one was also run with those cells
scaled by 1.24 (48.4 mW), which stands in for the clock tree and repair
still to come (the four-lane block drew 61.7 mW in its cells).

The method was checked on that four-lane routed block, which sign-off read
at 2.06% on VSS and 1.93% on VDD. With sign-off's own per-instance power the
estimate reads 2.20%. With the average per master it reads 3.66%, and with
OpenSTA's power at an activity of 0.1 it reads 3.49%: spreading each
master's power evenly puts more current into the north band than the
workload does. The estimate is therefore about 1.7 times sign-off's figure
there, and its worst spots are the SRAMs in both.

.. list-table:: Worst static drop of the placed three-lane block, per grid
   :header-rows: 1

   * - grid
     - VSS
     - VDD
     - worst spots
   * - four-lane grid (M5 5.4, M7 10.8, M8 and M9 21.6 um, SRAM grid halo 2 um)
     - 3.71%
     - 6.51%
     - SRAMs 17 to 26 mV (VSS) and 23 to 33 mV (VDD); north-east corner 46 mV (VDD)
   * - M7 at 5.4 um, M8 and M9 at 10.8 um
     - 2.42%
     - 2.39%
     - SRAMs 6 to 9 mV; clock gates beside lane 2's west SRAM 17 mV
   * - and core M5 at 2.7 um
     - 2.26%
     - 1.29%
     - the same clock gates 16 mV on VSS only
   * - and no halo in the SRAM grid (committed)
     - 1.30%
     - 1.29%
     - clock gates 8 to 9 mV, SRAMs 8 mV
   * - committed, cells scaled to 48.4 mW
     - 1.32%
     - 1.31%
     - the same

The drop map showed three causes in turn. An SRAM draws about 10 mA on each
net, which its M5 straps hand to the core grid's M6; with M7 straps every
10.8 um that current ran up to 5 um sideways on 0.288 um of M6 before it
could climb, and the north band between and beside the SRAMs rose with it.
M7 carries only a few hundred um of signal wire and M8 and M9 none, so
their straps now come at half the pitch. Next were clock gates and buffers
at the ends of rows beside an SRAM, several um from the nearest M5 strap
along the 0.018 um rails; M5 at 2.7 um halves that. Last, with the
placement halo in the SRAM grid, pdngen dropped the first core M5 strap
beside lane 2's west SRAM on VSS only (VDD kept its own), and the clock
gates there read 16 mV on VSS and 7 mV on VDD. Without a halo in the SRAM
grid the strap stays. The SRAMs' own M5 pick-up at 1.08 um was left as it
was: at 6 to 9 mV the SRAMs are no longer the worst spots.

At 1.3% with an estimate that overstates sign-off's figure, the grid should
leave margin under 2%. Global route of the placed block (no clock tree)
with both grids:

.. list-table::
   :header-rows: 1

   * - figure
     - four-lane grid
     - committed grid
   * - M3 / M5 / M7 resources
     - 868,861 / 654,299 / 441,382
     - 829,174 / 611,452 / 392,810
   * - M2 / M3 / M5 usage
     - 43.8% / 22.5% / 0.4%
     - 44.0% / 23.5% / 0.5%
   * - overflow after the extra iterations
     - 0
     - 0
   * - wire length
     - 464,042 um
     - 464,361 um

Dress rehearsal
---------------

The flow then ran on to GDS with the committed grid. The clock-tree scripts
are those of this branch, unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 92,634 cells, 9,062 flops
     - 2 min
   * - floorplan
     - core 221.616 x 112.320 um at 52.07%
     - 1.6 min
   * - placement (ideal clocks)
     - setup +42.6 ps, hold -12.8 ps before repair
     - 6 min
   * - clock tree and repair
     - three clock pins buffered (59 to 123 ps); setup +19.1 ps, hold +8.1 ps
     - 6 min
   * - global route and repair
     - 0 overflow, 17.0% usage (M2 44.5%, M3 24.2%, M5 1.7%); setup -2.0 ps, hold +3.8 ps; 754 hold buffers
     - 11 min
   * - detailed route
     - 0 router markers, 0 antenna violations
     - 21 min
   * - ECO
     - setup +35.8 ps, hold -0.1 ps before; 313 hold buffers, full reroute, 0 markers
     - 24 min
   * - fill, extraction, views, GDS
     - setup +38.5 ps at SS, hold +5.0 ps at FF (the flow's own extraction); 97,937 cells, 12,188.8 um2
     - 2.5 min

The same static estimate on the routed block, whose cells now include the
tree and the hold buffers (49.9 mW), reads 1.17% on VSS and 0.98% on VDD,
worst at lane 1's first SRAM (8.2 mV) and at an SRAM clock buffer
(6.9 mV). On the four-lane routed block the same estimate read 3.66%.

Sign-off
--------

``signoff run signoff/quartzite_puc.toml --only layout,timing`` on this
build ended in SIGNOFF FAIL, 9 checks passed. Passed: placement (taps at
most 14.9 um away), macros, grid, routing, parasitics, corners, sdc,
constrained and exceptions. Setup passed in both modes at every corner
(+38.5 ps at SS, entry1 to entry2 in lane 2).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - power, ir
     - not run: the workload fails on the final netlist (items 6 and 7 of every beat come out as 0)
     - the stand-in port logic carries six of the eight items of a beat; with no workload there is no activity and no drop figure
   * - slack, hold at FF (both modes)
     - -3.2 ps, 17 of 19,184 endpoints, -30.5 ps in all, all of them ``in_data`` to the input port register
     - the port registers are clocked about 30 ps after the mean arrival that the input delay counts from; the flow's own hold at FF was +5.0 ps, 8 ps better than sign-off's
   * - electrical, slew
     - 331 ps against 320 ps at SS (348 ps at FF), 17 to 26 pins
     - one repair buffer (``place4261``, BUFx10) drives 78 loads over 27 by 17 um in the middle of the block; repair before routing saw it under the limit
   * - clocks, slew at TT (open item)
     - 82.7 ps against 60 ps at ``u_lane[2].entry0_first`` clone 9
     - the pin read 122.7 ps after the tree and got its own buffer, which still drives the long wire, as in run 008 (63.1 ps)

Port skew passed (22.5 ps at SS against 47 ps), and the clock slew item is
the one already on the pending list.

Own checks on the routed block: utilization 52.07% at the start and 56.10%
final (pass); every stage's setup slack positive at SS, least entry2
+38.5 ps (pass); clock skew 82.4 ps and insertion 357.9 ps at SS against the
plan's 30 and 300 ps (fail, as in run 008), 55.5 ps and 216.6 ps at FF
(pass); the SRAM clock pins 42 to 61 ps ahead of their lane's mean at FF;
floorplan and scan targets, 76 items (pass).

Not run or not met
------------------

- Sign-off's drop figure for three lanes: it needs the workload, which
  needs the final port logic. The grid's margin rests on the estimate and
  its check against the four-lane block.
- The lanes are not guided: the output port runs across lane 2's column and
  lane 1 over lane 2's west SRAM. The placer has no soft region, and the
  output port needs about 2.6 times its strip.
- The SRAMs' own M5 pick-up (1.08 um) was not changed.
- The grid's new pitches went through the DRC deck only in part: a separate
  ``signoff run ... --only drc`` passed, but its deck ran on 58 of the die's
  288 windows.
- The scan, four-state, fan-out and VT checks were not run on this build.
