Run 020: the regions of release 1.3, from placement to the views
================================================================

Run 020 is the development build of release 1.3 in one build folder, on
the RTL with the rejection flag (f8d1506). Placement was built five times
(A to E) before the regions held and the lanes' timing was near the
target, and each attempt ended on a line of the tools that named its cause.
Attempt E went on through the clock tree, global and detailed routing, the
ECO, the final stage and the hand-off views. Placement E and the clock tree
ran from the files of be9219c, global route and the later stages from
5685d11. Stages ran at 8 threads.

Placement attempts
------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what was tried
     - the tools' own lines
     - cause and fix
   * - A
     - regions tiling the core, every cell in a group (unit members by name, other gates by their nearest named neighbours), macro halos and lane gaps as blockages
     - ``[INFO GPL-0019] Utilization: -388.199 %`` (west), ``90.659 %``, ``93.568 %``, ``96.147 %`` (lanes), then ``[ERROR GPL-0301] Utilization 133.149 % exceeds 100%.`` (east); every region read ``[INFO GPL-0017] Fixed instances area: 2367.209 um^2``
     - The placer subtracts every blockage of the core, wherever it stands, from each region's free area. The blockages are taken off for global placement and put back before legalization, and the macros and taps join the region where they stand. A trial read 54.641 %, 64.061 %, 65.518 %, 66.806 % and 59.890 %.
   * - B
     - as A with the blockages off
     - global placement passed; legalization ran 15 minutes and stopped with ``[ERROR DPL-0017] cannot place instance u_lane\[0\].u_exp2.loop10_product_carry\[15\]$_DFF_P_.``
     - The legalizer searches a window around each cell, clipped to its region, and one cell that it cannot seat sends the whole region to a corner-first fallback. 321 cells stood outside their region (clones at the centroid of loads in two columns). Each such cell is now put on its region's near edge first. On the same database the legalizer then took 161 s (average displacement 1.3 um, at most 26.2 um).
   * - C
     - as B with cells moved into their regions
     - setup WNS -2273.1 ps at placement, through buffers ``place17531`` and others at x = 9 to 22 um between lane-2 gates at x = 148 um; ``[INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.`` and ``[INFO GPL-0107] Timing-driven: repair_design delta area: 510.659 um^2 (+45.59%)``
     - The placer keeps the buffers of its own timing-driven repair, and they join no region. Its timing-driven iterations are now virtual (``-keep_resize_below_overflow 0``). 81 gates between wide nets (inverters of enables) had no named neighbour over small nets and went to the west strip; they are now reached through the wide nets.
   * - D
     - as C
     - setup WNS -729.4 ps at ``u_in_port.pending_recip[19]``, on a path that crossed from the west strip to the east strip and back twice
     - Gates of no unit took the region of their nearest named neighbours, which alternate along a path between the two ports. They now take the region of most of their loads, from the registers, ports and macros back, so that logic stands with the registers it feeds. The widths were derived again with that rule (287, 1074, 1075, 1070 and 698 sites).
   * - E
     - as D with gates by their loads
     - setup WNS -636.0 ps at placement (ideal clocks), every loop stage but loop5, loop6, loop10 and loop14 positive (-157.7, -181.6, -15.9 and -105.5 ps), out1 +231.4 ps
     - The worst paths run from lane 0's ``loop11_slot`` into the output FIFO's write enables, whose loads span the east strip's 114 um height through a chain of slew buffers. Repair after the tree took the block to -41.0 ps and global route to +5.4 ps.

.. image:: 020-placement.png

Placement E: every cell coloured by its unit (the picture's own reading,
registers by name and other cells by their neighbours), spare groups
ringed, regions outlined in white. The floorplan check found every one of
the 9,814 unit members inside its own region (179 clones judged by their
loads), with these densities of each region's free area:

.. list-table::
   :header-rows: 1

   * - region
     - width
     - cells placed
     - density placed
     - cells final
     - density final
   * - west
     - 15.498 um
     - 897.6 um2
     - 52.7%
     - 998.4 um2
     - 58.6%
   * - lane0
     - 57.996 um
     - 3,189.3 um2
     - 54.1%
     - 3,385.9 um2
     - 57.4%
   * - lane1
     - 58.050 um
     - 3,273.3 um2
     - 55.4%
     - 3,471.3 um2
     - 58.8%
   * - lane2
     - 57.780 um
     - 3,224.1 um2
     - 54.9%
     - 3,404.7 um2
     - 57.9%
   * - east
     - 37.692 um
     - 2,319.1 um2
     - 54.6%
     - 2,471.4 um2
     - 58.2%

On the final database the check first found three clock-gate clones of the
tree (``u_in_port.u_bus_gate.u_icg_clone_9`` to ``_11``) outside the west
strip. They drive registers in the lanes and were judged by name, since
their names (``_clone_N``) escaped the clone rule. The rule now takes both
kinds of clone, and the check then found 0 of 10,546 members outside (911
clones). The bad input (``u_out_port.fresh$_DFF_P_`` moved to x = 60 um)
failed it as it must.

From the tree to the views
--------------------------

Attempt E went on with the third attempt's clock tree, the hold repair at
global route and the ECO of release 1.3.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other figures
   * - clock tree and repair (placement parasitics)
     - -41.0 ps, 220 endpoints
     - +8.8 ps
     - 104,116 cells, 13,498.1 um2; skew 45.0 ps and insertion 318.3 ps at SS, 25.8 and 198.9 ps at FF (own clock script)
   * - global route with repair
     - +5.4 ps
     - +12.0 ps
     - three rounds after the first reroute (-25.6 ps and -0.1 ps after it); 0 overflow, 27.00% of the routing resources (run 019: 17.79%)
   * - detailed route
     - -22.8 ps
     - +6.9 ps
     - 0 router markers, 592,601 um of wire (run 019: 393,495 um), 27 slew misses
   * - ECO
     - +0.3 ps before its route
     - +12.0 ps before its route
     - 19 slew buffers, 24 cells resized, 189 hold buffers; 944 nets routed again with every other net held (502 with new pins or cells, 442 with wiring over a new cell), 0 router markers, 837 s
   * - final (flow's own timing, extracted per corner)
     - -66.5 ps at ``u_in_port.pending_d[4]``, TNS -2.8 ns
     - +7.6 ps in both modes
     - 105,618 cells, 13,638.4 um2; skew 67.7 ps and insertion 322.5 ps at SS, 46.0 and 206.2 ps at FF (own clock script on the final SPEF)

.. image:: 020-route.png

The routed block of run 020, clock nets in orange.

What the run decided
--------------------

- The regions hold on the placed and the final database, with each region
  near the same density.
- The pending configuration's paths fail setup. They start at the input
  port's FIFO (west strip), decide ``config_pop`` with the output port's
  state (east strip) and load the pending registers in the west strip. On
  the worst path the gates that both ports' logic shares alternate between
  the strips, so it crosses the core four times (about 175 um each) where
  two crossings are the least its logic needs. Global route read it at
  +5.4 ps, the detailed route at -22.8 ps, and the ECO's slew repair then
  put a ``BUFx2`` (``wire32756``) on a 147 um wire of it, which read 101 ps
  on the wire alone.
- Routing grew by half: 592,601 um of wire against run 019's 393,495 um,
  from the lane feeds, the lane 0 results into the east strip and the
  paths between the two strips.
- The third attempt's tree is worse in regions: 67.7 ps of skew and 322.5
  ps of insertion at SS on the routed block (run 019: 36.7 and 286.3 ps).
- Hold met the release's target of +7 ps with the repair before detailed
  routing and the ECO's route of its touched nets only (+7.6 ps by the
  flow's reading; sign-off was not run on this build).

Not run on this build: the ``signoff`` command, the hand-off views' read
back, and the own checks other than the floorplan check and the clock
script. The hand-off views of run 020 were written but not committed, since
the block fails setup.

The fourth attempt at the skew target
-------------------------------------

The fourth attempt (``clock_delay_cells`` set to 1 in ``flow/backend.tcl``)
puts a delay cell ahead of every local driver, chosen from a ladder of
BUFx2, BUFx4 and HB1xp67 to HB4xp67 so that each group lands at the latest
of the drivers' fastest arrivals, and gives the top tree one first-level
branch per region with the root midway between the farthest branches. A
cell goes ahead of every driver, and not only the early ones, because a
leaf's load then does not depend on which steps its cells take (with
delay cells on some drivers only, four trials on run 019's placement read
35 to 45 ps). It was judged on placement E of run 020 at the tree stage
and after the repair that follows it, placement parasitics, against the
third attempt on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - step
     - skew / insertion at SS
     - skew / insertion at FF
   * - third attempt
     - tree stage
     - 44.4 / 315.0 ps
     - 25.2 / 196.7 ps
   * - third attempt
     - after repair
     - 45.0 / 318.3 ps
     - 25.8 / 198.9 ps
   * - fourth attempt
     - tree stage
     - 25.9 / 326.3 ps
     - 37.0 / 210.9 ps
   * - fourth attempt
     - after repair
     - 71.2 / 374.4 ps
     - 64.8 / 240.1 ps

1,308 delay cells went in (186 HB1, 354 HB2, 627 HB3, 140 HB4 and one
BUFx2). At the tree stage the skew at SS is under the plan's 30 ps, but
the delay stage adds 17 to 20 ps even to the latest groups, so insertion
rises over 300 ps, and the HB cells gain less from SS to FF than buffers
and wires do, so the FF skew rises. The repair after the tree then gave
``u_lane[2].bus_valid$_SDFF_PP0_``, whose clock pin already read 115.6 ps of
slew at the tree stage, a sink buffer of its own, and that register
became the latest at 374.4 ps. The fourth attempt is not the default tree.
The figures were read with ``scripts/clock_report.tcl`` at 4 threads on the
same placement; a first reading of the same attempt at 3 threads gave the
same figures.
