Run 011: first make signoff at three lanes
==========================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 8a5a73a, the first with the three-lane RTL (frozen at 623f7af), the
three-lane floorplan and grid of run 009 and the clock tree of run 010. It
decided two changes of the flow and found one fault that kept seven
sign-off checks from running. It is not the run the README reports.

Global route
------------

The first pass through the route stage ended with the output FIFO's
write enables far behind:

::

   setup slow WNS    -46.5 ps  TNS     -748.4 ps
   u_out_port.out_fifo[6][110]$_DFFE_PP_/D ...  -46.54 (VIOLATED)
       88   96.3   25.3   44.2 1010.6 ^ place4748/Y (BUFx24_ASAP7_75t_L)
        1    0.9   74.1  167.7 1178.3 v _169753_/Y (NOR2x1_ASAP7_75t_L)

Setup repair had left these paths at +5.3 ps, and the incremental route
that ends the repair rerouted the enable of entry 6, whose BUFx24 had come
to drive 88 loads over a wider area. The run was stopped in detailed
route, the clone was fast-forwarded to ef9e043, which repairs setup again
on the new routes for up to two rounds (371f00f), and ``make handoff``
reran the stages from the route on. One round took the block from
-46.5 ps to +5.1 ps at global route, and the routed block reached the ECO
at +14.4 ps of setup and +6.6 ps of hold, so the ECO had nothing to do.
Synthesis, floorplan, placement and clock tree were not rerun.

Sign-off
--------

``make signoff-checks SIGNOFF_ARGS=--record`` gave SIGNOFF FAIL with 18
checks passed. Setup and hold passed in both modes at every corner (+14.4 ps
at SS, +2.7 ps at FF), as did clocks (worst register clock-pin slew 35.8 ps
at TT, port skew 30.1 ps), DRC, LVS, routing, grid, macros, bench,
coverage and mutants. Two faults failed the rest.

::

   ERROR rtl  ... final.v:377675: ERROR: Cannot add cell `\sram_clock_tap_0_0'
     because a signal with the same name was already created
   fail slew/func/SS: 58 pins over; worst _169751_/B 0.4137 ns (at most 0.32)

The SRAM clock-tree stage named each tap buffer and the net it drives
alike, which Yosys refuses, so rtl, structure, crossings, equiv, gatesim,
power and ir could not read the netlist, and the six nets carried no
parasitics under their SPEF names. The taps' nets are named apart since
9ab9193. The slew fault is the same BUFx24 (``place4748``, 88 loads):
the extra setup rounds had removed buffers from its tree. Since ad1e99d
they keep every buffer and run ``repair_design`` first.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (four lanes)
     - run 011 (three lanes)
   * - cells after synthesis
     - 118,972
     - 96,924
   * - core
     - 250.776 x 127.440 um
     - 227.016 x 114.480 um
   * - setup slack at SS, sign-off
     - +37.3 ps
     - +14.4 ps
   * - hold slack at FF, sign-off
     - +2.9 ps
     - +2.7 ps
   * - clock slew at TT, sign-off
     - 63.1 ps
     - 35.8 ps
   * - skew and insertion at SS, own check
     - 93.4 ps and 377.5 ps
     - 53.1 ps and 314.3 ps

Own checks: stage slack, fan-out, SLVT share (0.1%), utilization (52.06%
at the start), four-state simulation, floorplan targets and router markers
passed; the scan simulation failed to compile the netlist for the same
name fault, and the clock check failed at SS against the plan's 30 and
300 ps (FF passed). Power and the static drop were not measured in this
run.
