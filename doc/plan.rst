Quartzite-PUC specification
===========================

Quartzite-PUC corrects the photon-timing histograms of a dToF lidar sensor for
paralyzable dead time. The SPAD front end re-arms only after a photon-free
hold-off, so the live fraction of a bin is exp(-S), where S is the sum of the
corrected rates of the d bins before it. For every bin the block forms
x = h * (1/N) * exp(S) and the corrected rate r = -ln(1 - x), then moves the
window on by adding r and removing the rate that left it.

The block is one flat level, ``quartzite_puc``, with one clock ``clk`` at
941 ps (1.0625 GHz) on ASAP7. Beats of eight raw bins enter on the west edge,
three correction lanes each take one bin per cycle, and beats of eight rates
leave on the east edge in the same order and framing. This document fixes the
arithmetic bit for bit, the pipeline, flow control, reset, clocking and the
floorplan. The port-level contract that a testbench is written from is in
*Quartzite-PUC interface*.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - raw bin h
     - unsigned integer, 16 bits
     - 0 to 65535
   * - photon count N
     - unsigned integer, 16 bits
     - 1 to 65535 (0 is not applied)
   * - reciprocal R
     - unsigned integer, 24 bits
     - R = min(2^24 - 1, round(2^(24+k) / N)), k = position of N's leading one
   * - window length d
     - unsigned integer, 7 bits
     - 1 to 64 (others are not applied)
   * - corrected rate r
     - unsigned 2.14
     - 0 to 0xFFFF (3.99994)
   * - window sum S
     - unsigned 8.14, 22 bits
     - at most 64 * 0xFFFF, below 256

Rounding
--------

Every product that loses bits is rounded to nearest, ties to even. We write
``rne(v, s)`` for v shifted right by s bits with that rounding, on signed
integers (floor division, then +1 when the remainder is above half, or exactly
half and the quotient is odd). Nothing else is rounded: operands that are cut
to a field are truncated where this document says so.

Arithmetic of one bin
---------------------

The steps below are the reference model's. The pipeline computes exactly
these values, and some of its registers hold them in carry-save form, a sum
and a carry vector, until the one carry-propagate add of the next stage.

1. **Scaled bin.** If h = 0 the rate is 0 and nothing else matters.
   Otherwise P = h * R (40 bits, exact) and p = position of P's leading one.
   The 1.23 mantissa is M_hr = rne(P, p - 23) when p >= 23, with a carry to
   2^24 folded back to 2^23 and p + 1; when p < 23 it is P shifted left by
   23 - p. The exponent is E_hr = p - 24 - k, so h/N = M_hr * 2^(E_hr - 23).
2. **Window sum to base 2.** T = rne(S * 1512775, 14), where 1512775 is
   log2(e) in units of 2^-20. The integer part I = T >> 20 lies in 0 to 369,
   and f = T mod 2^20 is the fraction.
3. **Exponential.** The 1.23 mantissa of 2^f is M_e, from the exp2 table
   (below) with segment f[19:16] and t = f[15:0], clamped to
   [2^23, 2^24 - 1].
4. **Product.** E = E_hr + I. If E >= 0 then x >= 1 and r = 0xFFFF.
   Otherwise Pm = M_hr * M_e (48 bits) and x = rne(Pm, min(22 - E, 49)) is x
   in units of 2^-24. If x >= 2^24, r = 0xFFFF. If x = 0, r = 0.
5. **One minus x.** u = 2^24 - x lies in 1 to 2^24 - 1. With q the position
   of u's leading one, kz = 24 - q (at least 1). If kz >= 7 then u < 2^-6,
   -ln(u) > 4 and r = 0xFFFF. Otherwise m = u shifted left by 23 - q, a 1.23
   mantissa.
6. **Logarithm.** L = log2 of m in units of 2^-25, from the log2 table with
   segment m[22:19] and t = m[18:3]. The three lowest fraction bits of m are
   dropped (truncated).
7. **Rate.** Z = kz * 2^25 - L, and r = min(0xFFFF, rne(Z * 726817, 31)),
   where 726817 is ln(2) in units of 2^-20.
8. **Window.** For bin b of a pixel, S(b) = r(b-d) + ... + r(b-1), the rates
   of that pixel's earlier bins in the same group that lie inside the window.
   S(0) = 0, and S(b+1) = S(b) + r(b) - r(b-d), with r(b-d) = 0 for b < d.
   The sum is exact, so S never leaves 0 to 64 * 0xFFFF.

Against -ln(1 - x), x = h/N * exp(S), in double precision, the largest
errors of r found are about 1.1 units of 2^-14 for x below 0.9, 1.7 units
from 0.9 to 0.95 and 3.7 units near full scale, where 1/(1 - x) magnifies
the errors of the tables and of log2(e). These are the largest found, not
proven bounds. ``model/accuracy.py --search 4`` takes every bin with h = 1
to 4, every N and every S with x from 0.5 to the saturation point (0.9817);
its worst are 1.06 units at h = 1, N = 64666, S = 179750 (x = 0.8995),
1.68 units at h = 1, N = 63981, S = 180469 (x = 0.9499) and 3.74 units at
h = 1, N = 61744, S = 180424 (x = 0.9816). Below x = 0.5 only random draws
were run: 0.55 units at most over 200,000 draws of x uniform below the
saturation point.

Piecewise-quadratic tables
--------------------------

Both functions use 16 equal segments of their argument's fraction. On
segment i the local variable is t / 2^16 in [0, 1), and three integer
coefficients c0, c1, c2 in units of 2^-26 give, by Horner's rule,

::

   s1  = c1 + rne(c2 * t, 16)
   acc = c0 + rne(s1 * t, 16)

The exponential takes M_e = rne(acc, 3), the logarithm L = rne(acc, 1),
clamped to [0, 2^25 - 1]. The coefficients interpolate 2^((i + tau)/16) and
log2(1 + (i + tau)/16) at the three Chebyshev nodes of [0, 1] and are
rounded to the nearest integer. The generator ``model/gen_tables.py`` writes
both the model's table module and the RTL package ``puc_tables_pkg``; the
generated files say so and CI checks that they are current. Over every
argument the exponential is within 8 units of 2^-23 of the exact function
(7.54 at most), and the logarithm within 116 units of 2^-25 of log2 of its
argument, the mantissa with its three lowest fraction bits cleared (115.67
at most; 154.06 against log2 of the full mantissa), by ``model/accuracy.py``.

Data order
----------

A group is 48 pixels, 16 in each of the three lanes. The stream within a
group is bin-major: bin 0 of every pixel, then bin 1, up to bin 1023. A beat
carries eight consecutive items of a bin row, so a row is 6 beats and a
group 6144 beats. Item j of a row is pixel j of the group, which belongs to
lane j mod 3 and slot j div 3.

The gearbox hands the lanes one slot per advance. Slot s of a row is items
3s, 3s + 1 and 3s + 2, for lanes 0, 1 and 2, so the slot runs 0 to 15 once
per row. Three items a cycle against eight a beat means that a slot can
straddle two beats. Inside the beat that holds item 3s the slot starts at
offset o = 3s mod 8, and the pattern repeats every three beats:

.. list-table::
   :header-rows: 1

   * - slot mod 8
     - offset o
     - items of the slot
     - the slot finishes the beat
   * - 0
     - 0
     - 0 to 2
     - no
   * - 1
     - 3
     - 3 to 5
     - no
   * - 2
     - 6
     - 6 and 7, then item 0 of the next beat
     - yes
   * - 3
     - 1
     - 1 to 3
     - no
   * - 4
     - 4
     - 4 to 6
     - no
   * - 5
     - 7
     - 7, then items 0 and 1 of the next beat
     - yes
   * - 6
     - 2
     - 2 to 4
     - no
   * - 7
     - 5
     - 5 to 7
     - yes

A slot with o of 6 or 7 needs two beats. Every beat is finished by a slot
with o of 5 or more, and it leaves the FIFO head at that advance. At full
rate the lanes use three beats every eight cycles, and a group of 16,384
slots takes 16,384 cycles.

A row can be cut short at a beat boundary (section Flow control). The
straddling slot then takes only the items of its first beat, and the lanes
whose items are missing take a null. A row that is cut always ends on a
whole beat, so every input beat still gives exactly one output beat. The
cut costs the lanes part of a slot, so a stream with cut rows needs more
advances than beats at the lanes' rate can give, and the first straddling
slot of the next group may have to wait. Every item in flight waits with
it, so the fixed latency is promised only for groups of whole rows. The
lanes are then one cycle or more behind the beats, and the catch-up rule
(section Credits) holds credits back until they are level again.

Flow control
------------

The engine advances in lockstep. One signal, ``advance``, is the enable of
every pipeline register between the input FIFO and the output FIFO and
reaches them only through clock gates. It is decided by ``puc_flow`` from
the beats in the input port register and the FIFO and from the room behind
the lanes, registered there, and registered once more in each lane and in
each port unit. Every pipeline register sees the same value at the same
edge. The slot that enters the lanes at an edge was chosen in the cycle that
the decision was made, and its data is delayed to match.

On every edge at which ``advance`` is high, each lane takes one item. An
item is either a bin or a null. A null changes no S, writes no history and
makes no output. The flow decides for the slot that the gearbox will present
in the next cycle. That slot is ready when its beats are in the FIFO or the
port register: one beat, or two for a straddling slot. A straddling slot
also proceeds on its first beat alone when the row is cut there, which is
when that beat has type 2 or the beat after it has type 1 or type 3. Unless
the first beat has type 2, the flow must therefore see the beat after it
before it decides the straddling slot.

The engine's state is one of:

.. list-table::
   :header-rows: 1

   * - state
     - advances
     - leaves it when
   * - idle (after reset, or after a gap)
     - never; a data beat opens a group at once
     - a data beat arrives
   * - open group
     - on each edge for which a slot is ready; the pipeline stops otherwise
     - a row is cut by a type 2 or type 3 beat (to gap), or no slot is ready for 64 cycles (to drain)
   * - gap (after a group is closed)
     - on every edge, with nulls, for 32 cycles; a data beat opens a group at once
     - 32 nulls are done (to idle), or a data beat arrives
   * - drain (open group, no slot for 64 cycles)
     - 32 nulls, then stops with the group still open
     - the 32 nulls are done (back to open group)

A new group may start at any phase of the loop, because bin 0 takes S = 0.
Inside a group slots enter on consecutive advances, and a drain adds exactly
32 nulls, so each pixel meets its own S. A bin needs 15 advances from the
lane bus register to the packer, so 16 nulls would empty the pipeline; the
drain uses 32, two turns of the ring, which leaves room for repeater
registers on the lane buses without a change of the drain (design review R9).

A drain cannot move the first part of a straddling slot, because those items
are still in the FIFO. When the readout stops inside a row, the beat whose
last slot straddles therefore leaves only once the next beat arrives or the
row is cut.

A data beat that arrives while no group is open opens one as if it were a
first-of-group beat. A first-of-group beat inside a group closes the old
group and opens a new one at once, and a configuration beat inside a group
closes it (section Configuration). In both cases the old group's row is cut
at that beat boundary. A group whose 6144th beat is not a last-of-group beat
wraps to bin 0, which starts its windows again.

No queue behind the lanes may overflow. ``advance`` is held low while the
pack queue, with the beats that the decided advances can still complete,
would not hold one more beat (section Output port).

Configuration
-------------

A configuration beat sets pending values of N, R and d. A beat with N = 0 or
d outside 1 to 64 is forwarded and changes nothing. Every configuration beat
leaves with the rejection flag in bit 127, which is 1 for such a beat and 0
for one whose values are taken, whatever the host sent in that bit. Its
other 129 bits leave unchanged. When a data beat opens a group, the pending
values become the group's. Until the first configuration after a reset
the block uses N = 1 (R = 2^24 - 1, k = 0) and d = 1. The block computes k
from N.

Configuration beats belong between groups. One that arrives while a group is
open closes that group after the data beat before it, as if that beat had
type 2, whether its values are applied or not, and the next data beat opens a new group with the new values. The
straddling slot of a row then never has to look past a configuration beat,
and a run of configuration beats can never hold a slot open while the bypass
queue fills (design review S3).

The group's values travel with its items, not with the clock (review R5):
R and k ride with each item into the multiply, and each item's history read
address and read enable are formed from d when it enters the lane. A stall
of any length between the parser and the lanes then cannot mix two groups.

Configuration beats never enter the lanes. Each beat pushes an order token
(its type code) into a 16-entry token FIFO in the output port when it leaves
the input FIFO: a data beat when its last slot is taken, a configuration
beat when it reaches the FIFO head and no slot is taken in that cycle. A
configuration beat is then parked in a 12-entry bypass queue (review R10,
sized in section Credits). The packer pops tokens in order: for a data token it
waits for the beat from the lanes, for a configuration token it moves the
head of the bypass queue. A configuration beat therefore leaves right after
the data beat that preceded it, in its own place in the stream. The input
port writes the flag into bit 127 as the beat enters the bypass queue, from
the same N and d test that decides whether the values are taken.

Lane pipeline
-------------

A lane interleaves 16 pixels, one per cycle. The S of each pixel goes once
round a ring of 16 registers (``loop0`` to ``loop15``) between two of its
bins, and the ring is the only store of S. ``entry*`` registers carry a bin
beside the ring until it joins it, and ``out*`` registers carry finished
rates to the output port. Each stage is one cycle of 941 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - work done in the cycle before the register
   * - entry0
     - item from the lane bus: h, R, k, slot, bin, valid; read address and read enable from d
   * - entry1
     - P = h * R in carry-save form
   * - entry2
     - P, the sum, and its leading-one position; history read address
   * - entry3
     - normalization and rounding to M_hr and E_hr
   * - loop0
     - bin 0 forces S, I and f to 0; s1 * t of the exp2 table in carry-save form
   * - loop1
     - exp2 acc
   * - loop2
     - M_e (``loop2_mantissa_e``); the history macro reads r(b-d) at this edge
   * - loop3
     - M_hr * M_e in carry-save form, E and the alignment shift; S' = S - r(b-d)
   * - loop4
     - Pm, the aligned x with its guard and sticky bits
   * - loop5
     - u = 2^24 - x with the rounding of x folded in, kz and m
   * - loop6, loop7
     - log2 table, first Horner step
   * - loop8, loop9
     - log2 table, second Horner step up to acc
   * - loop10
     - Z * 726817 in carry-save form, with the rounding and clamp of L folded in
   * - loop11
     - rne and saturation to r
   * - loop12
     - the history macro writes r(b) at this edge; S = S' + r and S * 1512775 in carry-save form
   * - loop13
     - T = rne(S * 1512775, 14), giving I and f
   * - loop14, loop15
     - exp2 table, first Horner step (c2 * t in carry-save form, then s1)

Work may move between stages as timing needs, but the ring stays 16 stages
and the two history rules below hold. Register names keep the stage prefix
(``loop7_u``, ``entry3_shift``, ``out0_rate``) so that the per-stage slack
report can find them in the routed database.

Window history
--------------

Each lane keeps 16 pixels x 64 rates x 16 bits in two ``fakeregfile_128x64``
macros behind the wrapper ``puc_sram_2p_128x64``. The address of r(b) is
{slot, pos} with pos = b mod 64: pos[5] selects the macro, {slot, pos[4:2]}
is the word, and pos[1:0] the 16-bit field, set by the write mask and the
read select.

The read of r(b-d) is launched at the loop2 edge and its data is used in the
loop3 cycle, so the window subtraction is off the critical part of the loop.
The write of r(b) is at the loop12 edge. So the write follows the read of the
same bin by 10 advances (d = 64 reads the field that r(b) overwrites), and
precedes the next bin's read of the same pixel by 6 advances (d = 1 reads
the rate just written). A read and a write at one edge therefore always
belong to different pixels and so to different words. Bins with b < d read
nothing and subtract zero, so the history is never cleared. Both enables are
gated by ``advance`` and are off during reset.

The macro's read data is defined only in the cycle after a read, and the
engine can stall between the loop2 edge and the loop3 edge. The history
unit therefore takes the selected field into a 16-bit register at the first
edge after each launched read, on the free clock, and loop3 subtracts the
macro's data in the cycle right after the read and that register's copy
after a stall. No result depends on what the macro drives while its read
enable is low, and the testbench's model of the macro drives other data
there.

Output port
-----------

Rates leave the lanes from loop11, three per advance, with the slot of
lane 0. The packer puts item 3s + l of a row (lane l) at position
(3s + l) mod 8 of its beat. Items of the beat that came in earlier slots
wait in the ``out1`` register, and a slot with offset o of 5 or more
finishes the beat: positions below o come from ``out1`` and the rest from
loop11. The items of a straddling slot that belong to the next beat are
written to ``out1`` for that beat. After a cut row, the items that ``out1``
keeps for a beat that never comes are overwritten by the next row's slot 0.
The packer forms the 130-bit beat with the type code from the token.

Due time
~~~~~~~~

A beat sampled by the input port register at edge t is due at edge t + 20.
The output port register loads a beat at its due edge at the earliest.
Under the readout rule a beat's last slot leaves loop11 at edge t + 18 at
the latest while neither link pauses (section Latency ledger), so a beat
normally waits one or two cycles in the output FIFO and leaves exactly at
its due edge. A beat that is complete later, lacks a credit, or stands
behind a beat that has not left yet, leaves as soon as it can.

A 19-stage due line carries a one for every beat sampled at the input port
register, configuration beats included, from the west strip to the east
strip. It is fed from the port register's valid, so its first stage takes
the one at edge 1 and its last at edge 19, and the port register loads the
beat at edge 20. Its first six stages are the input port's record of the
beats sampled in the last five edges (the catch-up rule's count of young
beats), and the other 13 sit in the output port, so that no two registers
hold the same value. The output port keeps a due count of the beats that are due and have
not left. A beat is sent only while the due count, with the one leaving the
due line in this cycle, is above zero and a credit is held, and each beat
sent takes one off. Beats leave in order, so the count needs no tag.

Queues
~~~~~~

Two queues sit behind the packer. A packed beat whose token is at the head
of the token FIFO goes straight into the 8-beat output FIFO at the edge
after its last slot leaves loop11, or into the output port register if it
is due then and the FIFO is empty. A packed beat whose token is not at the
head yet, because configuration beats are ahead of it or the output FIFO is
full, waits in a 4-beat pack queue. Configuration beats move from
the bypass queue into the output FIFO the same way. The output port register
is loaded from the output FIFO, or straight from the packer while the FIFO
is empty and the beat is due. ``advance`` is held low while the pack queue,
with the beats that the decided advances can still complete, would not fit.

Every wide queue (input FIFO, bypass, pack and output) is read through a
one-hot select that rotates on each pop. A 130-bit read needs 130 gates on
each select bit, so the select is kept in five identical copies, each
serving a 26-bit slice of the word. No select flop then drives more than 32
inputs, and the copies stand in the RTL, so the netlist and the RTL name the
same registers. Cloning them in the layout instead left the RTL comparison
of sign-off unable to pair the clones with any RTL register.

Credits
-------

Both links use one-cycle credit pulses. The block starts with no credits and
the readout with none.

The block paces ``in_credit`` at the lanes' beat rate of three beats in
eight cycles. A pacing count gains 3 every cycle up to 10. A credit is
issued only while the count is at least 8, and it takes 8 off. This gives
credits 2, 3 and 3 cycles apart at full rate and never faster than the
readout rule below. The count starts at 0 in reset, and no credit is
registered before edge E8 (section Reset), so the first two come at E8 and
E10. A credit is also held back while:

- the previous cycle issued one,
- 4 credits are outstanding,
- the input FIFO, the port register and the outstanding credits would not
  leave a free FIFO entry, or the bypass queue, the configuration beats
  in the FIFO and port register and the outstanding credits would not
  leave a free bypass entry,
- the lanes are behind: a beat that the port register or the FIFO still
  holds was sampled 5 or more edges ago, at least 2 beats are held, and
  this test has not held a credit back in the last 15 cycles (it holds
  back for one cycle),
- the lanes are far behind: such a beat was sampled 7 or more edges ago
  (with at least 2 held, as long as it lasts),
- the east link is behind: a beat that is due waits in the output FIFO.

The last three conditions are the catch-up rule, and while any of them
holds the pacing count does not gain either.

At full rate a beat is held from the edge that samples it until the edge at
which its last slot leaves the FIFO, at most five edges later (section
Latency ledger). A beat sampled k edges ago and still held was decided at
least k - 4 cycles late, because the lanes are behind the readout, after a
stall of the lanes, a pause or a row that was cut short. With only that
beat held, it is waiting for the next one to complete a straddling slot,
and credits must go on. The input port keeps the sampled valid of the last
six edges to count the young beats, so each test is a comparison of two
small counts.

A lag of one cycle costs no beat its due edge by itself, because the
latency has one spare cycle, but a group start can need that cycle too.
When a group opens right after a configuration beat, its first straddling
slot can wait a cycle for its second beat, and every item in flight waits
with it. The block therefore wins every lag back. The lanes are at full
rate exactly as fast as the readout, so only a gap in the beats lets them
catch up, and the gap must be no longer than the lag: the engine cannot
take single nulls inside a group, so a lane that runs dry stops, and every
item in flight then leaves a cycle late. So a lag holds credits back for
exactly one cycle, which moves every later credit, and so every later beat
of a readout with a steady answer time, one cycle later. The beats asked
for before that cycle still arrive on the old pattern and are still
behind, so the test rests for 15 cycles, enough for the last of them to be
sampled (8 cycles at most) and to leave the FIFO (5 more), and then looks
again, so a lag of two cycles takes two rounds. A lag of three cycles or
more comes only with a pause or a stall of the lanes, and then credits stop
for as long as it lasts: holding them back that long overshoots by up to
a round trip, but around a pause beats may leave late anyway. Stopping
credits for as long as a lag of two lasts overshoots after cut rows close
together, and beats there then leave up to 4 cycles late (the cycle model
with ``--late-age 6``).

A due beat that waits in the output FIFO means that the east link is
behind, after a pause of the peak detector. Once the lanes run at the rate
at which the peak detector grants credits, the output can stay behind with
the input FIFO nearly empty, so the first condition alone would never see
it. A due beat that is not complete yet does not count, because it waits
for the lanes, and holding credits back then would only starve its
straddling slot. The flag is registered in the output port and once more in
the input port, so it acts two cycles late.

Holding the credits back in either case, and letting the pacing count lose
that time, makes the readout leave a gap, the lanes and the output catch
up, and the beats after the gap have the fixed latency again.

The cycle model ``model/pacing.py`` follows the input port, the flow, the
lanes' places and the output port's queues register by register. On 150
random streams of cut rows and configurations, without pauses, at round
trips of 2 to 8 cycles, it gave every beat the latency that the control
testbench measured on the RTL. It checks this loop with a readout that keeps
to the rule and the slowest peak detector that the interface allows (it
frees a place three times in eight cycles). In its default run every phase
at full rate has the last slot on the lane bus at most 5 edges after
sampling, runs of 1 to 12 configuration beats keep the full rate and the
due edge, a cut row followed by 21 whole rows, a configuration and a group
leaves every beat after the cut at its due edge, beats near cut rows in 100
streams of short groups and 300 bursts of groups of 1 to 4 beats leave at
most 2 cycles late, and over 400 random mixes of pauses of either link, cut
rows and configurations the last late beat was sampled 85 cycles after the
last cut or pause (93 cycles over 2,000 mixes). The interface promises
256. The model also shows why each part is there: ``--without-trim`` keeps
the lag of the cut row until the group start, ``--late-age 6`` leaves beats
up to 4 cycles late after cut rows close together, ``--without-overdue``
leaves the output behind for good after an east pause, ``--bypass-depth 7``
breaks the credit pattern from runs of 4 configuration beats, and
``--due 19`` fails almost everywhere.

Round trip on the west: a pulse registered at edge c is seen by the readout
at edge c + 1, and a readout that registers the pulse and sends at once has
its beat sampled by the port register at edge c + 2. The interface allows up
to 8 cycles. In eight cycles the pacing count issues at most three credits,
and the beat that returns a credit is sampled at the same edge at which the
block decides its next one, so 4 outstanding credits cover the round trip.
With at most two beats held and 4 outstanding, a 7-beat input FIFO always
has a free entry.

A configuration beat stays much longer in the bypass queue: it leaves only
after the data beat ahead of it has come through the lanes, about 18
cycles after the configuration beat arrived, and up to 7 configuration
beats arrive at the lanes' rate in that time. The credit test counts each
of the 4 outstanding credits as a possible configuration beat, so the queue
has 12 entries, and a run of configuration beats between groups of any
length then keeps the 2, 3, 3 pattern and the fixed latency. Each entry
holds 128 bits (the type code is always 3) and loads through a clock gate
of its own.

The readout rule keeps beats from piling up: beat j + k may be sampled no
earlier than floor(8k/3) cycles after beat j, which for k = 1, 2 and 3 is 2,
5 and 8 cycles. Larger k follow from these three. The rule counts every beat,
configuration beats too, and holds however many credits the readout has
saved. The testbench checks it with an assertion at the west port.

On the east, the output port counts the credits that the peak detector
grants, up to 15, and sends a beat only while it holds one.

Latency ledger
--------------

Edges are counted from the edge that samples a beat in the input port
register (edge 0), with neither link pausing. The beat's first slot is
decided in the cycle after edge 0 at the earliest, and its last slot comes
2 or 3 advances after its first. Because the readout's phase in the
2, 3, 3 pattern need not match the gearbox's, the last slot can come one
advance later than that, but never later than edge 5 on the lane bus
(``model/pacing.py`` checks every phase).

.. list-table::
   :header-rows: 1

   * - edge
     - the beat's first slot
     - the beat's last slot
   * - 0
     - input port register; ``puc_flow`` counts the beat; the due line takes its one
     -
   * - 1
     - input FIFO written; ``advance`` decision registered in ``puc_flow``
     -
   * - 2
     - lane bus register loaded; ``advance`` copies registered in the units
     -
   * - 3
     - entry0
     - lane bus register at edge 4 or 5
   * - 4 to 6
     - entry1 to entry3 beside loop0 to loop2
     -
   * - 7 to 15
     - loop3 to loop11
     -
   * - 17 or 18
     -
     - loop11, 13 edges after its lane bus edge
   * - 18 or 19
     -
     - output FIFO written with the packed beat
   * - 19
     - the due line's last stage holds the beat's one
     -
   * - 20
     -
     - output port register, at the due edge: ``out_data`` holds the whole beat

The worst phase, with beats 3, 2 and 3 cycles apart, has the first beat's
straddling slot wait for the second beat, which is sampled at edge 3 and
so reaches the lane bus at edge 5. The fixed latency is therefore set to
20 cycles, one more than the worst phase needs. The spare cycle belongs to
group starts, whose first straddling slot can stop every item in flight
for a cycle (section Credits). A last slot on the lane bus at edge 6 or
later means that the lanes are behind, and the catch-up rule holds credits
back until they are level again. The specification's limit is
20, so no repeater register can be added to the lane buses without a change
of the pipeline. ``latency_cycles`` is measured by the testbench as the edge
at which ``out_valid`` carries the beat minus edge 0.

Reset
-----

``rst_n`` is asserted asynchronously and released through the two-flop
synchronizer ``puc_reset_sync``. Its second flop drives one reset register
in each unit (input port, flow, output port, each lane), and only those
registers fan the reset out to synchronous resets on control registers.
Datapath registers have no reset. While the unit's reset is asserted every
pipeline clock gate is on, so valid flags clear (review R3), and the history
enables are off.

``rst_n`` is the reset of both links too: the readout and the peak detector
clear their credit state with it, and the host sends the configuration
again. The minimum length is 2 rising edges of ``clk`` with ``rst_n`` low.
The timing after release is in *Quartzite-PUC interface*, section Reset.

Clock and test
--------------

One tree from the ``clk`` pin at the middle of the south edge. Each lane has
clock gates for its stage groups, and the ports have their own; every gate is
a ``puc_clock_gate`` (one ICG cell) with its test enable on ``scan_en``. Our
own targets are 30 ps of skew among registers and 300 ps of insertion at the
slow corner.

A gate's registers spread over its whole lane, while the gate itself is one
cell. A tree built below each gate, and balanced against the ungated
registers by mean arrival alone, left 94 ps of skew on the four-lane block
(run 010). Every gate is therefore cloned once for each group of its
registers, and the ungated registers get a buffer for each group, so every
register sits one driver below a leaf. A branch is cut into groups of equal
count, about eight registers each, and a group wider than 30 um is halved
again. The clones share the gate's enable and test enable, so the gating is
unchanged.

The tree above the drivers is our own and not the tree builder's. The
drivers' placed positions are cut into 4, 16 and 128 regions of equal count,
each with a buffer at its children's centroid, so every driver is exactly
four buffers below the root. Each leaf buffer, and then each driver, takes
the size that brings its latest register nearest the latest one at SS, with
the clock-pin slew under 50 ps. With drivers at groups of up to 12 and the
tree builder above them, run 013 read 53.5 ps of skew and 314.8 ps of
insertion at SS on the routed block. With this tree the clock-tree stage
reads 41.7 and 306.6 ps at SS and 23.2 and 189.4 ps at FF on the same
placement (placement estimate, against 49.3 and 330.7 ps before). On the
routed block of run 015 it gives 43.3 ps of skew and 281.7 ps of insertion
at SS (28.4 and 177.0 ps at FF), so the insertion target is met and the
skew target is not. Run 014, with the earlier tree on the same netlist,
read 36.1 and 299.8 ps. The 122 spare flops of release 1.1 are sinks of
``clk`` and join the local groups like any register; with them the routed
block of run 017 reads 36.7 ps of skew and 286.3 ps of insertion at SS
(23.4 and 177.9 ps at FF). What is left is the spread between small scattered
groups, which stay early even at the slowest driver size, and the latest
groups at the far ends of the top tree's long first-level wires.

In regions the same tree reads 67.7 ps of skew and 322.5 ps of insertion at
SS on the routed block of run 020. A fourth attempt
(``clock_delay_cells`` set to 1 in ``flow/backend.tcl``) keeps every local group inside one
region, gives the top tree one first-level branch per region with the root
midway between the farthest ones, and puts a delay cell (BUFx2, BUFx4,
HB1xp67 to HB4xp67) ahead of every local driver, each taking the slowest
step that lands its group at the latest of the drivers' fastest arrivals.
On run 020's placement it reads 25.9 ps of skew at the tree stage, but
326.3 ps of insertion, 37.0 ps of skew at FF, and 71.2 ps after the repair
that follows the tree (``runs/020-regions.rst``). It is not the default.

The history macros' clock pins hang on a branch through a tap buffer beside
its source, about 50 ps earlier than the lane's registers at the fast
corner, so their 50 ps hold is met by skew.

All flops except the two synchronizer flops are scan flops in 8 balanced
chains stitched by placement, with ``scan_in`` and ``scan_out`` on the south
edge. The synchronizer's first flop ends no chain. Scan shift runs at 10 ns.

Hold margin
~~~~~~~~~~~

Hold binds at FF, on short paths into scan inputs (SI) and on the port
paths from ``in_data`` and ``scan_in``. From release 1.3 hold is repaired
before detailed routing. Global route repairs every path below 12 ps
(``route_hold_margin``), with ``scan_en`` free so that functional and shift
paths are repaired in one pass, and judges setup, slew and hold again after
each reroute of the repaired nets, repairing up to three more rounds. In
run 019 the setup rounds after the hold repair took the worst path from
10 ps to 4.5 ps, and the detailed route started from there. The detailed
route then moved hold at FF by about +1 ps (run 019: 4.5 ps at global
route, 5.6 ps routed).

The ECO on the routed block reads hold in the same way and passes the block
through when setup is met, no slew limit is broken and hold is at least
8 ps (``eco_hold_pass``), which keeps 1 ps over the 7 ps that the block must
have at FF. Otherwise it repairs to 12 ps (``eco_hold_margin``) and routes
only the nets that it touched, in a session of its own where every other
net keeps its wiring as regular routed wiring (``flow/eco_route.tcl``). The
detailed router leaves routed nets alone in its first iterations and routes
the touched nets against them with every rule; in later iterations it may
move a neighbour to clear a marker, and the ECO lists every untouched net
whose wiring changed (``flow/eco_moved.py``). Every cell that keeps its
master is locked while the new buffers are legalized, a cell that moves or
is resized counts its nets as touched, and so does a net with M2 or V1 and
V2 wiring over a new cell. The router's own check then runs over the whole
routed and the whole rerouted database (``flow/eco_check.tcl``), and a
marker of the rerouted one that the routed one lacks is the ECO's. The nets
of the ECO's markers lose their wires and the route runs again, up to three
times (``eco_route_attempts``). The route repeats exactly from the same
nets, so when every net of the new markers is routed already, the
untouched nets with wiring within 0.5 um of a marker lose their wires too,
and the attempts end when there is no net to add (run 022: five markers
of one net, two VIA23 8 nm apart on M3, cleared with 18 neighbours in the
third route). Markers still left join the router's report, which the
router marker check reads. Release 1.2's
method, every other net held as special wiring in a scratch session, left
corner-spacing and end-of-line markers against the held wiring, which the
router does not check there (run 022: 96 after one route, 49 after three).
The ECO extracts its parasitics in a session of its own
(``flow/extract.tcl``): extraction orders every wire of the database it
reads, and a database written after it lost the router's patches on every
net (run 022).
The ECO's slew repair uses no BUFx2 or BUFx3, since in runs 020 and 021 it
put a BUFx2 on a 147 um wire that its estimate read tens of ps faster than
the extracted block. On run 019's routed block the scratch-session route
read +10.8 ps at FF from a repair to 12 ps, with 2,488 nets routed again. Until
release 1.2 the ECO routed every signal wire again after its repair, which
moved a repaired path by about 5 ps in run 005 and by 2.1 ps on run 013's
block, and took 7 ps back on the blocks with spare cells (runs 016, 017).

The margin only holds if the ECO reads what sign-off reads. Both extract
with the same rules and one RC corner, and apply the same derates and
clock reconvergence pessimism, so the register-to-register paths of run
013 agreed within 1 fs. The port paths did not. Their budgets count from
the register that ``at_mean_arrival`` picks while the SDC is read, and the
ECO read the SDC before the parasitics, so the pick was made on clock
latencies without wires. It fell on a register clocked at 152.5 ps at FF,
while sign-off picked one at 146.9 ps, and every port hold path read
5.6 ps better in the flow. Sign-off's worst path (``in_data[129]`` to
``u_in_port.port_data[129]``) read 1.6 ps there and 7.2 ps in the flow,
behind register paths at 6.8 ps. The ECO's worst read 6.6 ps, and since
the pass-through was then judged against 0 ps, nothing was repaired. The
ECO and the final timing now read the SPEF of each corner before the SDC.
With both corners in one session the pick must serve SS and FF together,
where sign-off picks for each corner alone. On run 013 that left hold at
FF 0.03 ps below sign-off's and setup at SS equal.

The ECO also repaired every net to 20% under the 320 ps slew limit before
the second route, after a 75-load net went from 307 ps before it to 365 ps
after it in run 016. With only the touched nets routed again, the ECO keeps
10% under the limit on them, as global route does.

The flow's own reading of shift mode is partial. With ``scan_en`` held
high, OpenSTA passes no rising edge through the kit's clock gates, so
5,662 of the 9,704 registers go untimed and the port budgets count from a
register among the rest. Sign-off times every register in both modes.
Shift hold is therefore judged with ``scan_en`` free, which also times
``scan_en`` itself into the scan flops.

The table compares the flow's final timing with the timing checks of the
``signoff`` command. The run 013 rows are the flow as it was. The ECO
rows are run 013's routed block through the new ECO (099a465), which
added 246 hold buffers and routed with no router marker.

.. list-table::
   :header-rows: 1

   * - build
     - reading
     - setup at SS
     - hold at FF, func
     - hold at FF, shift
   * - run 013
     - flow
     - +10.8 ps
     - +6.8 ps
     - +0.3 ps (partial)
   * - run 013
     - sign-off
     - +10.8 ps
     - +1.6 ps
     - +1.6 ps
   * - ECO
     - flow
     - +18.0 ps
     - +7.9 ps
     - +7.9 ps (``scan_en`` free)
   * - ECO
     - sign-off
     - +18.0 ps
     - +7.9 ps
     - +7.9 ps

Size
----

The plan expected about 50,000 cells with 8,000 flops at four lanes, and
accepts three or four lanes once trial synthesis gives the area. At four
lanes the first synthesis gave 107,011 cells (run 001) and the lane
restaged for timing 118,972 (run 008), well above the plan either way. The
lane count is set to the one that comes nearest the planned size, so the
block has three lanes and six SRAMs, and a frame loads it at 94.7% of its
capacity. The function is neither cut nor padded to reach a count.

Synthesis of the RTL of release 1.4 (63d5832) gives the counts below
(``make size``, which synthesizes each unit alone with the same script as
the flat run).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``quartzite_puc``, flat
     - 95,857
     - 10,298
   * - ``puc_lane``, each of three
     - 25,663
     - 1,802
   * - ``puc_in_port``
     - 6,240
     - 1,272
   * - ``puc_out_port``
     - 14,038
     - 3,568
   * - ``puc_flow``
     - 443
     - 73

The flat count is 1,853 cells below the sum of the units. Flat synthesis
keeps one reset register for all units (5 flops fewer) and optimizes
across the units' ports; the rest of the difference has not been broken
down.

The plan's 50,000 cells cannot hold this function. A lane is 25,700 cells
whatever the lane count, because its recursion needs eight multipliers and
two table interpolations in carry-save form to close in 16 stages at
941 ps, and three lanes alone are 77,000 cells. The ports hold about 20,700
more, most of them in the wide queues: the 7-beat input FIFO, the 12-beat
bypass queue, the 4-beat pack queue and the 8-beat output FIFO, 31 beats or
3,990 flops with their read multiplexers. The bypass entries load through
clock gates, one an entry, rather than through a load enable on each flop,
which with the queue at 12 beats cost about 3,900 cells more in a trial
synthesis (100,385 cells against 96,468) and took the block over the
specification's ceiling of 100,000. The planned
size is corrected to 97,000 cells at three lanes, within that ceiling.

Floorplan and power
-------------------

Data flows west to east. Placement regions tile the core: a west strip
holds the input port, its FIFO and ``puc_flow``, each lane has a column
with lane 0 in the west, and an east strip holds the output port. Each
lane's two macros (8.36 by 33.6 um) stand flush with the north core edge
at the two sides of its column, the west one mirrored (MY) with its pins
facing east and the east one unrotated (R0) with its pins facing west. The
history logic sits between them and the loop below. Neighbouring lanes'
macros stand back to back, and placement blockages keep cells out of the
narrow gaps between them.

The core was sized at 52% starting utilization over the scan-swapped
netlist, the tap cells and the macros (review R7). On the three-lane netlist
(runs 012 and 013) that is 11,754.0 um2 of cells after the scan swap, 71.4 um2 of
taps and 1,685.4 um2 for the six macros, so the core is 227.016 by
114.480 um (25,988.8 um2, 1.98:1, its height a whole number of 2.16 um
steps) inside a die of 235.656 by 118.800 um. The outline was frozen
with that RTL and is one of the specification's goals (die area at most
27,996 um2), so later netlists keep it. The netlist of the second freeze
(1636aed) starts at 51.67% in it (run 015).

Each region's width gives its cells the same density. The cells of run
019's final database (12,852.5 um2, spares, tree and repair buffers
included) were sorted into regions, unit members by name and every other
cell by the rule below, and each region's
free area was made proportional to its cells' area, a lane column's free
area being its width less its two macros with their halos. In whole
placement sites (0.054 um) that gives:

.. list-table::
   :header-rows: 1

   * - region
     - units
     - width
     - cells of run 019
     - density
   * - west
     - ``puc_in_port``, ``puc_flow``
     - 320 sites, 17.280 um
     - 1,017.0 um2
     - 54.2%
   * - lane0, lane1, lane2
     - ``puc_lane`` 0, 1 and 2
     - 1,075, 1,076 and 1,070 sites (58.050, 58.104 and 57.780 um)
     - 3,155.7, 3,159.1 and 3,138.4 um2
     - 54.4%
   * - east
     - ``puc_out_port``
     - 663 sites, 35.802 um
     - 2,152.3 um2
     - 54.3%

The 230.2 um2 of cells that reach no named cell (spares and their ties)
stand on a grid over the whole core and are spread by width. The output
port has about twice the cell area of the input port and ``puc_flow``
together, so the east strip is about twice as wide as the west one.

Every cell is in a region, because the placer keeps a cell of no region out
of every region (run 009, GPL-0301). Before global placement, unit members
join their unit's region by name, gates that synthesis names without a
unit are sorted by the ends of their cones of logic. A gate whose inputs
come from registers, ports or macros of one region, and whose output
reaches registers of that region too, stands in it; with several such
regions, the one that most of its inputs come from alone. Every other gate
joins the region of most of its loads, taken from the registers, ports and
macros back through the logic, so that a cone of logic stands with the
registers it feeds. A path from a region back to it then stays there, and
a path from one region to another crosses once. A rule of the nearest
named neighbour sent a path of the input port through the east strip and
back twice (run 020), and the rule of the loads alone sent the pending
configuration's enable, which the input port computes from its own
registers and which also feeds the output port's queues, through the east
strip and back twice more (run 021). The macros and taps join the region
where they stand. Before every legalization that
follows a step that adds cells, a clone of the fan-out stage joins the
region of most of its loads, and every other new cell (spares and their
ties, port, repair and hold buffers, clock drivers) the region where it
stands. A cell that stands outside its region is first put on the region's
near edge, because the legalizer searches only a window around each cell
and hands a whole region to a corner-first fallback when one cell finds no
site. The placer counts every placement blockage against every region,
so the macro halos and the lane gaps are taken off for global placement
and put back before legalization. The floorplan check reports each
region's width, cell area and density, and fails on a unit member outside
its region, on the placed and on the final database.

The 132 west pins and 132 east pins lie on M4 and M6 in bit order over the
middle of their edges. The 19 south pins (clock, reset, scan enable, eight
scan inputs and eight scan outputs) lie on M5 and M7, clock in the middle.
Signals route on M1 to M7; M8 and M9 carry power. The grid has M1 and M2
rails, M5 straps at 2.7 um, M6 and M7 straps at 5.4 um, and M8 and M9
straps at 10.8 um with the block's power pins on M9. Each macro's M4 rails
join M5 straps at 1.08 um in a macro grid. The pitches come from the drop
map of a placement-stage analysis (run 009), where the four-lane grid read
3.7% on VSS and 6.5% on VDD on the three-lane placement and this one 1.3%
on each. Static drop stays within 2% per rail with each macro taken at
1.5 mW.

Spare cells
-----------

The block carries spare cells so that a later control fix can be made in
the metal layers alone. They come in groups of one fixed mix, each group
holding a 2-input NAND and NOR, inverters of drive 1 and 2, AOI21, OAI21,
AOI22, OAI22, XOR2, a buffer (BUFx2) and the block's scan flop (SDFHx1), all
LVT at sizes the flow allows. There are no spare clock gates.

.. list-table::
   :header-rows: 1

   * - groups
     - placed by
     - where
   * - 91
     - a grid of 13 by 7 over the core
     - the whole core, moved off the macros and their halo
   * - 4
     - k-means over the unit's registers
     - input port (``u_in_port`` and the ``in_*`` registers)
   * - 3
     - k-means
     - ``puc_flow``
   * - 6
     - k-means
     - output port (``u_out_port`` and the ``out_*`` registers)
   * - 6 each
     - k-means
     - each lane's loop control (valid, slot, item, zero, saturate, advance and reset registers)

The grid alone keeps every register within about 13 um of a group, and the
target is 20 um to the farthest cell of a whole group. The groups over the
control units make them denser there than over the datapath.

The spare flops are made after global placement and before the chains are
stitched. Each is a sink of ``clk`` with ``scan_en`` on its enable, so it
joins a chain and a tree driver like any register, and only D is tied low.
A fix that uses one rewires D and Q in metal and leaves scan and the tree
as they are. The spare flops are not dont_touch, because the tree builder
and the stitcher must be free to move their clock and scan pins, and their
D tie goes through the tie repair with every other tie.

The spare gates are made after the tie repair, which would otherwise stop
on a dont_touch load. Their inputs sit on three TIELO cells per group, at
most eight inputs to a tie, their outputs are open, and gates, ties and tie
nets are dont_touch so that no repair sizes, moves to another net or
removes them. ``global_connect`` passes over dont_touch cells, so their
supplies are joined when they are made.

On the routed block of run 017 the spares are 1,342 cells (1.32% of the
block's 101,439 standard cells) with 488 tie cells, 193.8 um2 in all. The
report gives these reaches and densities (groups per 1000 um2 of the
box around each unit's registers, 4.69 over the whole core):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - farthest register to a whole group
     - groups per 1000 um2
   * - input port
     - 1,262
     - 14.8 um
     - 5.63
   * - flow
     - 84
     - 11.4 um
     - 4.82
   * - output port
     - 2,911
     - 13.4 um
     - 7.10
   * - lane 0 loop control
     - 195
     - 12.6 um
     - 5.48
   * - lane 1 loop control
     - 194
     - 10.9 um
     - 4.87
   * - lane 2 loop control
     - 194
     - 11.7 um
     - 5.82

``scripts/spare_report.py`` counts the spares by type, lists each group
with its position, and gives the largest distance from a register to the
farthest cell of its nearest whole group, in total and over each control
unit. It fails on a group with a type missing, a spare left unplaced, a
gate input off a tie or an output connected, a spare flop whose clock does
not reach ``clk`` or whose enable does not reach ``scan_en`` through
buffers, or whose D is not tied, and on fewer spares than 1% of the
standard cells.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period
     - 941 ps at SS, 0.63 V, 100 C; hold also at FF
   * - uncertainty
     - 28 ps setup, 8 ps hold
   * - derates
     - 5% early and late on cells and nets; on the macros (typical view only) 10% on their delays either way and 10% longer setup and hold checks
   * - west interface
     - 375 ps outside, about 520 ps left from pin to the port register
   * - east interface
     - 470 ps outside, about 440 ps left from the port register to the pin
   * - scan shift
     - 10 ns, scan ports 3 ns outside
   * - threshold voltage
     - LVT; SLVT only from repair, at most 28% of cells

Port budgets count from the mean clock arrival at the registers, so the
insertion delay of the tree is inside the budget and not on top of it.

Register fan-out
~~~~~~~~~~~~~~~~

No register may drive more than 32 cell inputs, directly or through buffers
and inverters. The queue selects are copied in the RTL (section Queues). The
rest is left to the placement stage, which clones by query of the globally
placed database. Every scan register whose output reaches more than 31
inputs is picked (one input stays free for the next flop's scan input), and
its loads are split by recursive bisection across the wider spread of their
positions into groups of at most 31. The group nearest the register keeps
it, and each other group gets a copy with the same data, clock and scan
enable, placed at the group's centroid. Loads behind an odd number of
inverters share one new inverter at the copy, and buffers left without loads
are removed. Registers are picked by fan-out, not by slack, because a load
count over the limit is what the rule forbids, and the repair after
placement then sizes what the clones leave slow. The largest fan-out before
and after cloning and the number of clones are in the run records.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - release
     - reason
   * - Bit 127 of every forwarded configuration beat carries the rejection flag (section Configuration), where release 1.1 forwarded the host's bit.
     - Introduced in release 1.2 by a metal-only change, part of the RTL from release 1.3.
     - It is the function of release 1.2, which was signed off in run 019.
   * - The catch-up rule trims a lag of one or two cycles by a one-cycle hold with a 15-cycle rest, and holds continuously from a lag of three (section Credits); the input port keeps six recent-beat flags and the due line 13 stages in the output port.
     - Release 1.4.
     - A lag of one cycle left by a cut row stayed until a group start needed the spare cycle, and a beat 317 cycles after the cut left after 21 cycles.
   * - The bypass queue has 12 entries, each loaded through its own clock gate (section Credits).
     - Release 1.4.
     - Runs of four or more configuration beats between groups broke the 2, 3, 3 credit pattern and the fixed latency.
   * - The history unit keeps the read field in a register across a stall (section Window history).
     - Release 1.4.
     - The result depended on the macro's read data while its read enable was low, which its views leave open.
   * - The SDCs derate the SRAM's setup and hold checks by 10% as well as its delays (section Timing budget).
     - Release 1.4.
     - The margin that the timing budget gives the typical-only view reached only its delay arcs.
