Run 010: clock tree to local drivers
====================================

This run rebuilds the clock-tree stage of the four-lane block. It starts
from the placed database of run 008, whose synthesis, floorplan and
placement were copied unchanged, so that ``make cts`` reran only the
clock-tree stage. All steps ran on 4 threads. The tree of run 008 was first
rebuilt with the scripts of commit 01eb3de and gave the same SRAM branch
report as run 008, figure for figure. Routing, the ECO, extraction and the
``signoff`` command were not run on the new tree.

Every figure below is from OpenROAD's timer with placement parasitics
(``scripts/clock_report.tcl`` at SS and FF, the clock wires at M5's RC)
after the tree and the repair that follows it. On run 008 that estimate was
about 37 ps above the extracted insertion (414.5 against 377.5 ps at SS)
and within 2 ps of the extracted skew.

How the old tree balanced the gated branches
--------------------------------------------

The placer puts the 26 clock gates side by side near the SRAM row
(y = 88 to 101 um), while each gate's flops spread over its whole lane,
for example 100 x 115 um for lane 0's ``loop8`` gate. The tree builder then
did the following:

- It takes the gates for macro sinks, builds a macro tree of its own for
  them (groups of 4 within 67 um, three buffers deep) and hangs the 3,715
  free flops on a separate register tree (root buffer and five to six
  levels).
- It builds a separate tree under each gated net, after moving the gate to
  the centre of its flops' bounding box (0.6 to 46 um from their centroid).
  Below the gate the paths are two or three buffers deep, because the
  flops of a sparse region hang on the second level without a leaf buffer.
- It balances the trees by their mean arrival only, with 21 delay buffers
  near the root.

The branches at SS right after the tree (lane 0, the ports and the free
flops; the other lanes look alike):

.. list-table::
   :header-rows: 1

   * - branch
     - flops
     - flop span (um)
     - gate arrival (ps)
     - flops min / mean / max (ps)
     - buffers below the gate
   * - free flops
     - 3,715
     - 250 x 118
     - none
     - 344 / 376 / 390
     - 8 to 9 from clk
   * - lane 0 ``loop0``
     - 352
     - 123 x 125
     - 203
     - 325 / 373 / 399
     - 2 to 3
   * - lane 0 ``loop4``
     - 330
     - 107 x 125
     - 204
     - 321 / 367 / 376
     - 2 to 3
   * - lane 0 ``loop8``
     - 496
     - 100 x 115
     - 238
     - 377 / 394 / 416
     - 3
   * - lane 0 ``entry``
     - 288
     - 104 x 112
     - 232
     - 350 / 392 / 401
     - 2 to 3
   * - lane 0 ``history``
     - 8
     - 29 x 5
     - 311
     - 385 / 386 / 386
     - 2
   * - input port
     - 114
     - 86 x 94
     - 262
     - 387 / 395 / 408
     - 3
   * - output port
     - 64
     - 78 x 21
     - 296
     - 390 / 394 / 396
     - 2

Within one gated branch the flops spread by up to 74 ps (lane 0 ``loop0``),
and the free tree alone by 46 ps. The earliest flops sit directly on the
second level of their gate's tree, the latest behind leaf buffers slowed by
the gates' wide trees. Besides, the clk port drives the wire to the root
buffer through the SDC's BUFx2 with 121 ps of slew, and the first buffer
behind it takes 48 ps.

Change
------

Each gate is cloned once per compact group of its own flops (at most 12
flops, 30 um of half-perimeter), and each group of free flops gets a BUFx5.
Groups of fewer than four flops join the nearest group of their branch. Every
driver is placed at its group's centroid. The gates become ICGx4, whose
delay BUFx5 matches within 2 ps at SS and FF over the loads of a group. The
tree is then built on ``clk`` alone (``-clk_nets clk``), with BUFx12 leaves,
so that every flop sits one driver below a leaf of one tree. A BUFx12 is
added at the clk pin after the tree.

.. list-table::
   :header-rows: 1

   * - branch
     - flops
     - drivers
     - flops a driver, mean / largest
   * - gates of each lane
     - 1,808 to 1,813
     - 199 to 210
     - 3.5 to 10.5 / 12
   * - input and output ports
     - 114 and 64
     - 16 and 9
     - 7.1 / 11 and 8
   * - free flops
     - 3,715
     - 514
     - 7.2 / 9

Each SRAM is now fed through a tap buffer beside its source, which drives
the long wire to the BUFx4 at the SRAM. Hung on the trunk directly, that
wire had cost every flop 25 ps of insertion. The tap's size is chosen by
the timer at FF for the lead nearest 50 ps. A register clock pin that is
still over 60 ps at SS gets its buffer at the pin instead of beside its
driver.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - tree of run 008
     - run 010
   * - skew among registers at SS
     - 94.6 ps
     - 35.9 ps
   * - insertion at SS, min / mean / max
     - 319.9 / 382.5 / 414.5 ps
     - 317.2 / 330.8 / 353.0 ps
   * - skew among registers at FF
     - 59.9 ps
     - 22.3 ps
   * - insertion at FF, min / mean / max
     - 184.8 / 219.3 / 244.7 ps
     - 190.3 / 198.8 / 212.6 ps
   * - SRAM clock pins ahead of their lane's mean at FF
     - 33.8 to 53.8 ps
     - 26.3 to 54.8 ps
   * - worst register clock pin slew at TT
     - 83.9 ps, one pin over 60 ps
     - 41.4 ps
   * - register clock pins buffered by repair
     - 5
     - 0
   * - buffers in the clock network / clock gates
     - 1,581 / 26
     - 783 / 847
   * - hold buffers after the tree
     - 4,331
     - 50
   * - setup WNS at SS / hold WNS at FF after repair
     - +18.0 / +7.2 ps
     - +10.1 / +8.6 ps

The SRAM pins at the two ends of the row stay 26 to 29 ps ahead of their
lane at FF, against 44 to 55 ps for the other six. They are 130 to 160 um
from the root buffer, the earliest source, and even the fastest tap lands
them late. All 16 SRAM clock pins read 82 to 83 ps of slew at TT with
placement parasitics, and they were over 60 ps on the tree of run 008
too. Sign-off's clock-slew check of run 008 counted 11,132 pins, the
registers alone.

Three lanes
-----------

The same clock-tree scripts, and those of commit 01eb3de for comparison,
were run on a placed three-lane block (6 SRAMs, 9,159 registers, 20 clock
gates) from the three-lane floorplan, outside ``make``.

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - scripts of 01eb3de
     - run 010
   * - skew among registers at SS
     - 101.0 ps
     - 45.8 ps
   * - insertion at SS, min / mean / max
     - 306.5 / 356.8 / 407.6 ps
     - 281.5 / 298.6 / 327.3 ps
   * - skew among registers at FF
     - 63.8 ps
     - 29.8 ps
   * - insertion at FF, max
     - 237.5 ps
     - 198.0 ps
   * - SRAM clock pins ahead of their lane's mean at FF
     - 41.1 to 64.9 ps
     - 20.8 to 47.5 ps
   * - worst register clock pin slew at TT
     - 91.5 ps
     - 36.0 ps
   * - register clock pins buffered by repair
     - 3
     - 0
   * - hold buffers after the tree
     - 3,256
     - 1,624
   * - setup WNS at SS / hold WNS at FF after repair
     - +19.1 / +8.1 ps
     - +8.3 / +5.8 ps

Here too the skew at SS misses 30 ps. Most flops arrive within 280 to
320 ps. The drivers' inputs spread by 28 ps, a driver of five flops is
about 10 ps faster than one of eleven, and the latest flop
(``u_lane[2].loop3_zero``) trails its merged group by 7 ps of wire. The
SRAMs at the ends of the row again lead by only 21 to 23 ps.

Not run or not met
------------------

With placement parasitics the four-lane tree misses both targets of the
plan at SS, by 5.9 ps of skew and 53.0 ps of insertion, and the three-lane
tree misses skew by 15.8 ps and insertion by 27.3 ps. If the tree again
comes out about 37 ps faster once extracted, insertion would be near
316 ps on four lanes, still above 300 ps, and near 290 ps on three. Skew
at FF and every register clock pin slew at TT are within their limits
with placement parasitics. The tree has not been routed, extracted or
signed off, so the sign-off figures (skew, insertion, clock slew, port
skew and hold) are not known for it. The SRAMs at the two ends of the row
miss the 50 ps lead by 21 to 24 ps on four lanes and by 27 to 29 ps on
three. The ECO's hold margin was left at 10 ps. Run 008 signed off with
+2.9 ps of hold after that margin, so about 7 ps were lost between the
ECO's repair and sign-off, and the margin must be judged again on a routed
block with this tree.
