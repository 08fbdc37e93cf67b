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
     - N in [15:0], R in [39:16], d in [46:40]; [127:47] unused on input

A group is 48 pixels x 1024 bins sent bin-major: bin 0 of pixels 0 to 47,
then bin 1, and so on, eight pixels to a beat, six beats to a bin and 6144
beats in all. The first
beat has type 1 and the last type 2. Each output data beat carries, in bin j,
the rate of the bin that was in bin j of the matching input beat, and the
input beat's type. Configuration beats are forwarded in their place, every
bit unchanged except bit 127 from release 1.2 (section Rejection flag). The
output stream is the input stream, beat for beat, in the same order.

The host computes R = min(2^24 - 1, round(2^(24+k) / N)), with k the position
of N's leading one. A configuration with N = 0 or with d outside 1 to 64 is
forwarded and not applied. A configuration applies from the next data beat
that opens a group. Until the first one after a reset is applied the block
uses N = 1, R = 2^24 - 1 and d = 1.

Rejection flag
--------------

From release 1.2 bit 127 of every configuration beat that leaves the block
is the rejection flag. The peak detector can then tell a configuration that
the block applied from one that it rejected.

.. list-table::
   :header-rows: 1

   * - configuration
     - bit 127 on ``out_data``
   * - N = 0, or d = 0, or d of 65 or more
     - 1
   * - N of 1 to 65535 and d of 1 to 64
     - 0

The block ignores the host's bit 127, which can be 0 or 1. The flag is about
the values and not their use, so a configuration that is accepted and then
replaced before a group opens leaves with the flag at 0. Data beats, every
other bit of a configuration beat, the order, the framing and both latencies
are as in release 1.1, which forwards configuration beats unchanged, all 130
bits.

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
     - closes the open group after the data beat before it; pending configuration

A group is open after reset only once a data beat arrives. A pending
configuration applies from the next data beat that opens a group. After 6144
beats without a type 2 the position wraps to bin 0 of pixel 0, and the
windows start again there. The group stays open at the wrap, so a pending
configuration is not applied there. In every case the output beat keeps the input beat's type.

Flow control
------------

Both links use credits, one credit for one beat, and both start with none
after reset.

West link. The block pulses ``in_credit`` for one cycle for each beat that it
can take. The readout may send a beat (``in_valid`` high for one cycle, with
``in_data``) only while it holds a credit, and uses one credit for each beat.
However many credits it holds, it must keep to the lanes' rate: beat j + k
may be sampled no earlier than floor(8k/3) cycles after beat j, that is 2, 5
and 8 cycles for k = 1, 2 and 3 (larger k follow). Every beat counts,
configuration beats too. It must answer a credit within 8 cycles if it
wants the full rate: a credit pulse that the block registers at edge c must
be followed by a beat sampled at edge c + 8 or earlier, and c + 2 is the
earliest. The block issues credits 2, 3 and 3 cycles apart at full rate,
never faster than this rule, and keeps at most 4 outstanding.

East link. The block raises ``out_valid`` for one cycle for each beat and
sends only while it holds a credit. The peak detector pulses ``out_credit``
once for each beat that it can take. ``out_credit`` high at n edges grants n credits. The block counts up to 15
credits held; the peak detector must not grant more than 15 beyond the
beats it has received (a beat counts as received from the edge at which
``out_valid`` carries it).

Configuration beats belong between groups: after a type 2 beat and before
the next type 1 beat. One sent inside a group is forwarded in its place, but
it closes the group after the data beat before it, even when its values
are not applied, and the next data beat opens a new group at bin 0.

Latency and throughput
----------------------

While neither link pauses, every beat appears on ``out_data`` exactly 20
cycles after the edge that sampled it on ``in_data``: ``out_valid`` is high
at edge t + 20 for the beat sampled at edge t. This holds for data and
configuration beats alike.

The readout does not pause while it sends at the lanes' rate: every beat
2 or 3 cycles after the one before and exactly 8 cycles after the one three
before, so that the gaps repeat 2, 3, 3 in some phase. A readout that
answers every credit after the same number of cycles, at most 8, does not
pause, even while the block holds credits back. Configuration beats between groups take their place in
that pattern like data beats. The peak detector does not pause while every
due edge t + 20 finds an unused credit that the block sampled on
``out_credit`` at edge t + 18 or earlier.

The guarantee is for groups of whole bin rows, six beats to a row, as every
group of 6144 beats is. A group that ends inside a row (a type 2 beat that is
not the last of a row, or a type 1 or type 3 beat that arrives inside a
row) cuts the row. The cut row costs the lanes a slot of nulls, and the
next group's first straddling slot can then wait for its beat. While the
lanes wait, every bin in flight waits with them, so beats in flight around a
cut row can leave at most two cycles after their due edge.

A pause or a cut row delays the beats in flight, and the block then holds
back credits until it has caught up. Beats sampled once both links have kept
to the rule, with no row cut, for 256 cycles have the fixed latency again. A group takes 6144 beats at three
beats every eight cycles, so the first output beats of two back-to-back
groups are 16,384 cycles apart.

If the readout stops inside a group, the block drains once no slot has
been ready for 64 cycles, and every beat that it has received leaves within
130 cycles of the last one (within 162 cycles for a beat that arrived while
an earlier drain was running), except a beat whose last slot straddles into the
next beat (bin rows of 48 items do not fall on beat boundaries: the beats at
positions 0, 1, 3 and 4 of the six in a row straddle). Such a beat leaves
once the next beat arrives or the group is closed.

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
- Beats leave in input order whatever their due times: a beat that is due
  waits behind one that is late.
- A credit pulse and a beat on the same link at one edge are counted
  independently.
