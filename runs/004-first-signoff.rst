Run 004: first sign-off of the routed block
===========================================

The routed database, netlist and GDS of run 003, as they stood before its
ECO stage (setup +33.1 ps, hold -2.7 ps), were judged by the
``signoff`` command in three parts, since the whole run had not been set up
under ``make signoff`` yet: every layout, logic and timing check with gate
simulation (``build/signoff_main``), DRC and LVS (``build/signoff_decks``),
and the function checks on the RTL at commit 3b52ed1 (``build/signoff_bench``,
coverage and mutants). The verdict of each part was SIGNOFF FAIL or PARTIAL,
so the block is not signed off.

Passed: lock, design, bench, coverage, mutants, gatesim, size, structure,
crossings, equiv, placement, macros, grid, routing, parasitics, corners,
power, sdc, constrained, exceptions, drc and lvs. The kit has no antenna
rules, so antenna is not applicable.

Failed, each listed in ``signoff/pending``::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  slack        fail hold/func/FF: -0.002657 ns ... 2 of 23209 endpoints miss
   FAIL  clocks       fail slew/func/TT: 77.41 ps (at most 60), u_lane[3].loop11_valid$_SDFF_PP0_/CLK; 1 of 11027 pins over
   FAIL  ir           fail drop/VSS: 2.0591 % (at most 2), 14.4 mV at u_lane[2].u_history.g_bank[1].u_sram.u_macro
   FAIL  rtl          fail registers: 10575 of 11265 registers' next states differ from the RTL

The first four are small and have known fixes: an input buffer on
``rst_n``, two hold buffers on scan hops, a resized leaf clock buffer, and a
denser macro grid or more feed points near lane 2. The first ECO attempt of
run 003 crashed, so none of them is in this database. The ECO stage that was
made to work afterwards adds the hold buffers only (run 005).

The rtl failure is not understood yet. The same final netlist is proved
equal to the synthesized one (equiv), and every bench run passes on both
netlists from random starts (gatesim), so the netlist behaves like the RTL
at its ports in every run we have. The check reports 2,143 RTL registers
without a partner, among them registers that exist under the same name in
both (``u_flow.beat_index[0]``), so the register matching is the first
thing to look at.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, worst mode and corner
     - +33.1 ps
   * - hold slack, worst mode and corner
     - -2.7 ps
   * - power at the workload, SS
     - 120.6 mW
   * - static drop, worst rail
     - 2.06% (VSS)
   * - die
     - 262.0 x 129.6 um (33,956 um2)
   * - wire length
     - 425,890 um
   * - DRC markers in rules that stock blocks do not break
     - 0 (on 71 of 351 windows)

Not run: the project's own scripts on the routed database, ``record``,
``rebuilt`` and ``faults``.
