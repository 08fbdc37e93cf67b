Run 005: sign-off after the ECO
===============================

The ECO stage of run 003 was made to work by taking every signal wire off
after hold repair and routing the whole block again (71 hold buffers, 26
minutes, 0 router markers). The final database, netlist and GDS from it
were judged by the ``signoff`` command on every layout, logic, timing and
deck check with gate simulation (``build/signoff_eco``), and by the
project's own scripts.

Compared with run 004, hold at FF improved from -2.7 ps on 2 endpoints to
-0.7 ps on 1, and the clock pin slew from 77.4 to 76.6 ps. Everything that
passed in run 004 passes again, DRC and LVS included. The remaining
sign-off failures are the same kinds::

   fail hold/func/FF: -0.000736 ns ... 1 of 23209 endpoints miss
   fail slew/func/TT: 76.571 ps (at most 60), u_lane[3].loop11_valid$_SDFF_PP0_/CLK; 1 of 11027 pins over
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail drop/VSS: 2.0593 % (at most 2), 14.4 mV at u_lane[2].u_history.g_bank[1].u_sram.u_macro
   fail registers: 10575 of 11265 registers' next states differ from the RTL

The ECO keeps a 5 ps hold margin, and the full reroute moved hold by about
that much, so the next round should use about 10 ps.

Own scripts on the final database (``scripts/checks.mk`` with the SPEF of
each corner):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - per-stage setup slack at SS
     - pass, every loop and out stage positive (loop14 +40.5 ps is the least)
   * - SLVT share
     - pass, 0.1%
   * - starting utilization
     - pass, 52.09%
   * - register fan-out, through buffers and inverters
     - fail, 89 registers over 32, worst ``u_flow.rst_q`` at 154 and the one-hot FIFO selects of the output port at 133
   * - clock skew and insertion at SS
     - fail, 102.4 ps and 387.8 ps against the plan's 30 ps and 300 ps; FF passes
   * - scan shift simulation, four-state run
     - not run on this database (the four-state run passes on the RTL in CI)

The fan-out miss comes from the cloning stage, which follows buffers but
not inverters, while our check counts loads through both. Cloning by the
same rule as the check is the next step there.
