Run 006: first make signoff from a clean clone
=============================================

This run is ``make signoff`` on a clean clone of commit 061dc83 (RTL as at
557fffa), with the flow fixes for the open sign-off items: port buffers,
cloning that counts loads through inverters, a buffer for any register clock
pin over 60 ps after the tree, M5 straps at half the pitch over the SRAMs,
and a 10 ps hold margin in the ECO. It stopped in the ECO stage, so there is
no sign-off verdict from it.

Up to routing
-------------

Every stage up to detailed routing ran under ``make`` without a fault.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - placement (ideal clocks)
     - setup +9.5 ps at SS, hold -12.5 ps at FF before repair
     - 6 min
   * - cloning
     - 88 registers over 31 loads, 227 clones
     - 2 s
   * - clock tree and repair (placement parasitics)
     - setup +11.0 ps, hold +4.5 ps; two clock pins buffered
     - 6 min
   * - global route and repair
     - 0 overflow; setup -30.6 ps after hold repair
     - 11 min
   * - detailed route
     - 0 router markers
     - 19 min

The clock pin fix found the pin of run 005 and one more::

   clock pin u_lane[0].entry1_item[10]$_DFF_P_/CLK at 62.0 ps, buffered
   clock pin u_lane[3].loop11_valid$_SDFF_PP0_/CLK at 96.4 ps, buffered

At global route, setup repair reached +6.9 ps. Hold repair then placed 268
buffers, and after legalization and the incremental route setup read -30.6
ps. Extracted, the routed block missed setup by 1.0 ps at one endpoint
(``u_out_port.out_fifo[6][2]``).

ECO
---

The ECO's setup repair crashed twice with signal 11. The first time it was
in buffer removal (``GlobalRouter::getPinGridPositions`` from
``makeBufferedNetGroute``), the second time, with buffering moves off, in a
Vt swap through the router's database callback
(``GRouteDbCbk::instItermsDirty``). Inside
``global_route -start_incremental`` the buffering moves stop with
RSZ-0074 on stale guides, while sizing and swaps run. In that form, on this
routed block, setup went from -1.0 to +4.8 ps and hold was +10.0 ps before
rerouting.

Two changes followed (commit e7f74c2). Setup is repaired a second time after
hold repair at global route, so that the routed block should need no setup
repair. The ECO runs its setup repair, when one is needed, inside the
router's incremental state with swaps only.

The RTL comparison
------------------

In parallel, the ``rtl`` check was run alone on databases from each stage of
run 005's placement. It passed on the synthesized netlist and after the scan
swap, and failed with exactly run 005's figures once the cloning step had
run. With the one-hot FIFO selects left uncloned it passed again (11,585 of
11,585 registers). Renaming the clones changed nothing. The selects are now
kept in five copies in the RTL (commit 59d1320), which gives each one at
most 30 loads after synthesis.

Not run
-------

Fill, extraction, GDS, hand-off views, the ``signoff`` command and the own
checks were not reached. Run 007 repeats the whole target on commit e7f74c2.
