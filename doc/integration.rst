Quartzite-PUC integration notes
===============================

Quartzite-PUC sits between the histogram readout on its west edge and the
peak detector on its east edge, on the core clock. These notes list what the
chip around it must provide. The port contract itself is in
*Quartzite-PUC interface*.

Clock
-----

``clk`` is the only clock, 941 ps in functional mode and 10 ns during scan
shift. It enters at the middle of the south edge. The port budgets
(375 ps outside on the west, 470 ps on the east) count from the mean arrival
of ``clk`` at the block's registers, so the readout's and the peak
detector's clock trees must be balanced to that arrival, not to the ``clk``
pin. The insertion delay of the block's tree is recorded with each layout run.

Reset
-----

``rst_n`` resets the block and both links. The readout and the peak detector
must clear their credit state on the same ``rst_n``, be out of reset by the
sixth rising edge after it rises, and send no credit that can be sampled
before the eighth. The host must send the configuration again after every
reset. Assertion is asynchronous; ``rst_n`` must be low for at least two
rising edges of ``clk``.

Links
-----

- The readout sends a beat only with a credit and keeps to the lanes' rate
  however many credits it holds: beat j + k no earlier than floor(8k/3)
  cycles after beat j. It sends groups of whole bin rows (six beats to a
  row) and configuration beats between groups.
- The peak detector grants credits with ``out_credit`` pulses and may hold
  back credits at any time. It must not grant more than 15 beyond the beats
  it has received.
- With a credit round trip of up to 8 cycles the west link runs at the
  lanes' full rate of three beats every 8 cycles, and every beat leaves 20
  cycles after it entered.

Test
----

``scan_en`` must be low in functional mode. Scan shift uses eight chains from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. The chains are built by
placement, so their length and order are in the run records of each layout.

Power
-----

The block has one supply pair on M9. Static drop is held within 2% of the
supply per rail with each history macro taken at 1.5 mW. The macro has only
an abstract and a typical timing view, so its power and timing figures are
estimates.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty models at the slow
and fast corners (each written in a session with only that corner loaded),
the signed-off netlist, SPEF at each corner and the SDC of each mode into
``build/handoff``.
