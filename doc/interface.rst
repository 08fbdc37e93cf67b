Quartzite-PUC interface
=======================

This is what a neighbour of ``quartzite_puc`` sees at its ports, and what it
must do. The arithmetic that turns a raw bin into a rate is in
*Quartzite-PUC specification*, section Arithmetic of one bin. A testbench
can be written from these two documents alone.

Ports
-----

Every port is registered inside the block. All ports are sampled or driven
on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is on ``in_data``
   * - ``in_data``
     - in
     - 130
     - west
     - eight 16-bit bins, bin j in [16j+15:16j]; type in [129:128]
   * - ``in_credit``
     - out
     - 1
     - west
     - each one-cycle pulse returns one beat credit to the readout
   * - ``out_valid``
     - out
     - 1
     - east
     - a beat is on ``out_data``
   * - ``out_data``
     - out
     - 130
     - east
     - same layout as ``in_data``, rates in 2.14 in place of raw bins
   * - ``out_credit``
     - in
     - 1
     - east
     - each one-cycle pulse grants the block one beat credit
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - reset of the block and of both links, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock-gate test enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

Beats and types
---------------

.. list-table::
   :header-rows: 1

   * - type
     - beat
     - content of [127:0]
   * - 0
     - data
     - eight raw bins
   * - 1
     - first data beat of a group
     - eight raw bins
   * - 2
     - last data beat of a group
     - eight raw bins
   * - 3
     - configuration
     - N in [15:0], R in [39:16], d in [46:40]; [127:47] unused

A group is 64 pixels x 1024 bins sent bin-major: bin 0 of pixels 0 to 63,
then bin 1, and so on, eight pixels to a beat, 8192 beats in all. The first
beat has type 1 and the last type 2. Each output data beat carries, in bin j,
the rate of the bin that was in bin j of the matching input beat, and the
input beat's type. Configuration beats are forwarded unchanged, all 130
bits. The output stream is the input stream, beat for beat, in the same
order.

The host computes R = min(2^24 - 1, round(2^(24+k) / N)), with k the position
of N's leading one. A configuration with N = 0 or with d outside 1 to 64 is
forwarded and not applied. A configuration applies from the next data beat
that opens a group. Until the first one is applied the block uses N = 1,
R = 2^24 - 1 and d = 1.

Opening and closing groups
--------------------------

.. list-table::
   :header-rows: 1

   * - beat
     - while no group is open
     - while a group is open
   * - type 1
     - opens a group at bin 0
     - closes the open group and opens a new one at bin 0
   * - type 0
     - opens a group at bin 0, as if it were type 1
     - next position of the group
   * - type 2
     - opens a group at bin 0 and closes it after this beat
     - next position; the group closes after this beat
   * - type 3
     - pending configuration
     - pending configuration, applied at the next group

A group is open after reset only once a data beat arrives. After 8192 beats
without a type 2 the position wraps to bin 0 of pixel 0, and the windows
start again there. The group stays open at the wrap, so a pending
configuration is not applied there. In every case the output beat keeps the input beat's type.

Flow control
------------

Both links use credits, one credit for one beat, and both start with none
after reset.

West link. The block pulses ``in_credit`` for one cycle for each beat that it
can take. The readout may send a beat (``in_valid`` high for one cycle, with
``in_data``) only while it holds a credit, and uses one credit for each beat.
It must start beats at least 2 cycles apart, even when it holds several
credits, and it must answer a credit within 8 cycles if it wants the full
rate: a credit pulse that the block registers at edge c must be followed by
a beat sampled at edge c + 8 or earlier. The block issues at most one credit
every 2 cycles and holds at most 5 outstanding.

East link. The block raises ``out_valid`` for one cycle for each beat and
sends only while it holds a credit. The peak detector pulses ``out_credit``
once for each beat that it can take. The block counts up to 15 credits held;
the peak detector must not grant more than 15 beyond the beats it has
received.

Configuration beats should be sent between groups: after a type 2 beat and
before the next type 1 beat. One sent inside a group is still forwarded in
its place and applied at the next group, but it leaves the lanes without a
bin for a beat time and counts as a pause of the link.

Latency and throughput
----------------------

While neither link pauses, every bin's rate appears on ``out_data`` exactly
17 cycles after the edge that sampled its beat on ``in_data``. Neither link
pauses means: the readout sends a beat every 2 cycles inside a group, with
configuration beats only between groups, and the peak detector always holds
the block's next credit when the beat is ready. A pause, a gap inside a
group, or a held-back credit delays the bins that are in flight, and the
fixed latency holds again from the next beat that meets no queue.

A group then takes 8192 beats at one beat per 2 cycles, so the first output
beats of two back-to-back groups are 16,384 cycles apart. If the readout
stops inside a group for 64 cycles, the block drains, and every bin that it
has received leaves within 100 cycles of the last beat.

Reset
-----

``rst_n`` may be asserted at any time, asynchronously, and must stay low for
at least 2 rising edges of ``clk``. It resets the block and both links: the
readout and the peak detector clear their credit state and stop sending while
it is low, and the host sends the configuration again afterwards.

Let edge E0 be the first rising edge of ``clk`` at which ``rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - when
     - the block
     - each neighbour
   * - ``rst_n`` low
     - ``in_credit`` and ``out_valid`` low from the second edge after ``rst_n`` falls; ``in_valid`` and ``out_credit`` ignored
     - sends nothing
   * - E0 to E2
     - still in reset
     - may leave reset in this window
   * - E3
     - samples ``in_valid`` and ``out_credit`` from here on
     - must be out of reset by E6
   * - E8
     - first ``in_credit`` pulse registered at E8 at the earliest
     - may pulse ``out_credit`` so that it is first sampled at E8 or later

No credit can therefore be lost: each side sends its first credit only after
the other is sure to be out of reset, whichever is released first.

Shared resources
----------------

Within the block two requests can meet in these places, with these outcomes.

- A history read and a history write at the same edge belong to different
  pixels, so to different words; a read never returns a half-written word.
- A configuration beat and a data beat never meet in the lanes; the
  configuration waits in its bypass queue until every data beat ahead of it
  has left, then leaves before any data beat behind it.
- A beat from the output FIFO and a beat from the packer never load the
  output port register at one edge: the FIFO goes first, and the packer's
  beat joins the FIFO.
- A credit pulse and a beat on the same link at one edge are counted
  independently.
