Run 001: trial placement
========================

This is the first pass of the full RTL (commit 09823d0) through synthesis,
floorplan and placement, made with ``make ci-flow`` from an empty
``build/``. It gives the size of the block and the placed timing at SS, so
that the lane pipeline can be balanced before the clock tree is built.

.. image:: 001-trial-placement.png

The picture is written by the flow (cell density in grey, macros in green,
pins in red). The four lanes' macros stand along the north edge, with the
back-to-back pairs between lanes 0 and 1, 1 and 2, and 2 and 3.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 001
   * - cells after synthesis
     - 50,000
     - 107,011
   * - flops
     - 8,000
     - 9,213
   * - cell area after scan swap, synthesis buffers removed
     - 7,280 um2
     - 13,446 um2
   * - macro area
     - 2,247 um2
     - 2,247 um2
   * - taps (estimate used for sizing)
     - 110 um2
     - 81 um2
   * - core
     - 192 x 96 um
     - 246.456 x 123.120 um
   * - die
     -
     - 255.096 x 127.440 um (2.002:1)
   * - starting utilization
     - 52%
     - 52.1%
   * - cells after placement repair
     -
     - 130,781 (15,717 um2)

The block is twice the planned size. Most of the logic is in the lanes'
multipliers and adders (19,000 XOR2 and 4,400 MAJ cells after mapping), and
timing-driven placement added another 22% of cell area in repair buffers and
upsizing. The outline follows the netlist, so the core grew to about
30,300 um2.

Timing
------

Placement timing is far from the goal of -47 ps::

   setup WNS -660.7 ps
   setup TNS -284373.0 ps
   hold WNS -9.7 ps
   hold TNS -470.2 ps

The misses sit in a few stages of every lane, which points at the work per
stage rather than at placement. The synthesized netlist alone, timed without
wires, already showed -611 ps at loop9.

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack (ps)
     - work in the cycle before the register
   * - loop9
     - -660.7
     - log2 second Horner step, acc and L
   * - loop3
     - -629.6
     - exp2 second Horner step, acc and M_e
   * - loop8
     - -546.6
     - log2 table lookup and s1
   * - loop2
     - -491.1
     - exp2 table lookup and s1
   * - loop0
     - -317.5
     - S from loop15, S * 1512775 partial products
   * - loop4
     - -280.8
     - M_hr * M_e partial products
   * - loop10
     - -265.7
     - Z and the rate product
   * - entry1
     - -257.7
     - h * R partial products
   * - loop11
     - -219.4
     - rounding and saturation to r
   * - loop6
     - -210.1
     - alignment shift and rounding to x
   * - loop1
     - -158.4
     - T = rne(sum, 14)
   * - loop12
     - -145.3
     - S - r(b-d)
   * - loop7, loop5, entry3, entry2
     - -48.5 to -6.3
     -
   * - loop13 to loop15, entry0, entry4, out1
     - 14.6 and better
     -

The worst path runs from ``u_lane[0].u_log2.loop8_t[3]`` to
``u_lane[0].u_log2.loop9_log[2]`` through 52 cells, a multiply of s1 by t,
the add of c0 and the rounding in one cycle (lines from the report)::

   Fanout    Cap   Slew  Delay   Time   Description
                    0.0    0.0    0.0 ^ u_lane[0].u_log2.loop8_t[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        6    5.3   76.6   85.4   85.4 ^ u_lane[0].u_log2.loop8_t[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4    6.8   38.7   65.8  151.2 v _164841_/Y (XNOR2x2_ASAP7_75t_L)
   ...
                   26.8    0.1 1542.5 ^ u_lane[0].u_log2.loop9_log[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                         -28.0  913.0   clock uncertainty
                         -31.3  881.7   library setup time
                               -660.7   slack (VIOLATED)

The Horner steps, the table stages and the first partial-product stages
need to be split or rebuilt (carry-save sums with one fast final adder)
before the tree is worth building. The other flow figures are in line:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - registers over 32 loads
     - 75, given 126 clones
   * - scan chains
     - 8, 1,167 to 1,168 flops each, 9,337 scan flops
   * - global placement overflow
     - 0.099 at iteration 409
   * - detailed placement
     - max displacement 9.8 um, HPWL +10%
   * - repair_design
     - 211 buffers on 74 nets (slew), 3 capacitance fixes
   * - taps
     - 1,572 taps and 2,232 end caps
   * - flow checks, check_floorplan
     - pass, 87 of 87
   * - early sign-off
     - SIGNOFF PARTIAL, nothing failed (see below)

Stage run times on the shared machine (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 179 s
   * - floorplan (netlist, scan swap, outline, macros, pins, grid)
     - 161 s
   * - placement (global 438 s, detailed 127 s, checks 173 s)
     - 746 s
   * - early sign-off
     - about 110 s

Table lookup registers lost their names
---------------------------------------

The first synthesis of the lanes left 401 flops with generated names
(``_195405_`` and so on), some with 649 loads. Yosys had merged the
registers after the exp2 and log2 coefficient tables into the tables' read
ports and then mapped the tables to flops and muxes, so the stage names
were gone. Synthesis now runs with ``-nordff``, which keeps those registers
as they are written. On the RTL of that moment:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
     - flops without a register name
   * - read-port merge
     - 103,759
     - 9,190
     - 401
   * - ``-nordff``
     - 104,677
     - 8,681
     - 0

Port constraints in the early sign-off
--------------------------------------

The specification's limits give the link ports a budget in functional mode
only and the scan ports in shift mode only, but sign-off wants an input or
output delay, a driver and a load on every port in every mode, each backed
by a port entry. The first early run failed ``sdc`` (12 of 20) and, with the
extra constraints taken out, ``constrained`` (15 of 19). Both SDCs now
constrain every port, and the early run passes with these entries added to
the sign-off configuration (not to the limits)::

   [[timing.port]]  name = "scan_*", modes = ["func"]: input_ns and output_ns [0.0, 0.470], BUFx2, 4 fF
   [[timing.port]]  name = "in_*", modes = ["shift"]: input_ns and output_ns [0.0, 0.375], BUFx2, 2 fF
   [[timing.port]]  name = "out_*", modes = ["shift"]: input_ns and output_ns [0.0, 0.470], BUFx2, 6 fF
   [[timing.port]]  name = "clk" and "rst_n": driver BUFx2_ASAP7_75t_L

This run read a copy of ``signoff/quartzite_puc.toml`` with those entries.
Until they are in the committed file, ``make ci-flow`` stops at the early
sign-off with ``sdc`` failed.

Adder style
-----------

The final adders of the products map as ripple-carry chains (about 12 AO21
stages on the entry1 path). A trial synthesis with Han-Carlson prefix adders
(``-extra-map +/choices/han-carlson.v``), timed without wires, gave -604 ps
against -611 ps and a TNS of -234 ns against -257 ns, for 4.5% more cells.
It helps the add-only stages (loop0, loop5, loop6, loop12) and not the
multiply stages, so it was not taken.

Not run or not met
------------------

- The setup goal (-47 ps) is missed by 614 ps. No repair_timing was run.
- Clock tree, routing, hold repair, static IR drop and DRC are not run yet.
  The grid's M6-M7 and M8-M9 cut pitches (0.078 and 0.114) follow the
  known deck rules and have not been seen by a DRC run.
- The flow's own constraint check times the functional mode only. Shift mode
  holds scan_en at 1, which OpenSTA reads as a stopped clock at every ICG, so
  the gated registers are untimed there. The early sign-off judged both modes.
- The run was made in an export of commit 09823d0 with the flow files
  added, where the early sign-off's ``lock`` check does not apply.
