Run 014: the second RTL freeze through make signoff
===================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of a84a310: the RTL
frozen at 1636aed, the outline fixed at the first freeze's core, and the
clock tree and ECO of run 013. It was started to read the new RTL through
sign-off while the clock tree, the ECO and the hand-off views changed on
main, and it is not the run that the README reports.

The RTL change answers run 013's ``rtl`` failure. Its ``points.txt``
listed 110 RTL and 132 netlist registers without a partner. We ran the
``rtl`` check alone on the synthesized netlist of 623f7af, on the placed
one before cloning and on the placed one after it, and it failed on all
three, so neither cloning nor the scan swap was the cause. With Yosys told
to merge no flops, the check still failed, on 23 registers a side, all in
``puc_flow`` and in the input port's type queue:

.. list-table::
   :header-rows: 1

   * - group
     - case
     - cause
   * - ``u_flow.slot[2:0]``, named ``u_flow.phase`` on the RTL side
     - renamed
     - a wire ``phase`` that was exactly the slot's low bits gave the register its name in the RTL reading
   * - ``u_in_port.queue_type``
     - renamed
     - an unpacked array of 2-bit entries, whose bits the two readings numbered differently (``[0][2]`` to ``[1][5]`` in the netlist, ``[entry][bit]`` in the RTL)
   * - the rest of ``puc_flow`` (state, counts, item fields, ``advance``) and, through them, ``token_type``, the lanes' ``entry0`` fields, ``loop7_s1`` and most of the netlist
     - neither
     - their next states read the unpaired slot, so they failed in turn
   * - due line stages 0 to 4
     - merged
     - equal to the input port's record of the last five sampled beats
   * - ``item_lanes[0]``, the lanes' ``advance_q`` and ``rst_q``, the lanes' copies of the item fields, top bits of the carry-save sums
     - merged
     - equal registers that synthesis keeps once

The comparison pairs the merged ones by itself. The two renamed groups
are fixed in the RTL (slot read without an alias, the queue a packed
array), and the due line now takes its first five stages from the input
port. On the new synthesized netlist ``rtl`` passed in 150 s, and on this
run's placed netlist, with its 89 clones and the scan chains, in 158 s.

Sign-off
--------

SIGNOFF FAIL with 25 checks passed::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 22 pins over; worst _167274_/B 0.3386 ns (at most 0.32)
         fail slew/func/FF: 30 pins over; worst _167274_/B 0.3595 ns (at most 0.32)
   FAIL  rtl          6 of 8 items passed
         fail pending/registers: nothing fails under the pending row quartzite_puc:rtl:registers: remove the row

Every ``rtl`` item passed, and the two rows left ``signoff/pending``. The
slew pins are the loads of one net, ``net4660``: a BUFx10 from the global
placement's repair, with 56 loads over 36 by 14 um, which decodes a write
enable of the output FIFO. Its 16.6 fF of wire carries 7.0 kOhm of segment
resistance on the lower layers, so the far pins see 339 ps at SS where the
driver gives 28 ps. The route stage's repair had left it under its 10%
margin on estimated wires, and the ECO passed the block through without
reading slew. The ECO now counts slew violations on the extracted wires
and repairs them with the same margin before hold (64a708f).

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - cells after synthesis
     - 96,924
     - 95,874
   * - setup slack at SS
     - +10.8 ps
     - +18.7 ps
   * - hold slack at FF
     - +1.6 ps
     - +5.0 ps
   * - clock skew and insertion at SS (own check, SPEF)
     - 53.5 ps, 314.8 ps
     - 36.1 ps, 299.8 ps
   * - clock skew and insertion at FF
     - not recorded
     - 25.4 ps, 182.7 ps
   * - worst loop stage, setup at SS (own check)
     - positive
     - loop6 +27.1 ps
   * - power at TT
     - 94.1 mW
     - 93.6 mW
   * - registers over 31 loads before cloning, clones
     - 44, 96 (largest ``u_flow.rst_q``, 353 loads)
     - 39, 89 (largest ``u_flow.rst_q``, 350 loads)

The own checks passed except the clock check at SS (skew 36.1 ps against
30 ps). The ECO read hold at 5.0 ps and, judged against 0 ps, repaired
nothing. The stages took 53 minutes and sign-off 17.
