#!/usr/bin/env python3
"""Cycle model of the west credit loop and the three-lane gearbox.

It follows the rules of the specification's sections Data order, Credits and
Latency ledger: the pacing count, the outstanding and held limits, a readout
that answers each credit after a fixed round trip, and a gearbox that takes a
slot at lane-bus edge c only once every beat of the slot was sampled at edge
c - 2 or earlier. A beat is ready for the output port 14 edges after the lane
bus edge of its last slot.

    python3 model/pacing.py              checks the figures the specification gives
    python3 model/pacing.py --due 19     the same with a due time of 19 (fails)
    python3 model/pacing.py --without-overdue    no credit hold for overdue beats (fails)
"""

import argparse
import itertools
import random
import sys

PACE_GAIN = 3
PACE_COST = 8
PACE_MAX = 10
OUTSTANDING = 4
FIFO_DEPTH = 7
LATE_AGE = 6
FIRST_CREDIT_EDGE = 8


def last_slot(beat):
    return (8 * beat + 7) // 3


def last_beat(slot):
    return (3 * slot + 2) // 8


def slot_plan(groups, beats):
    """For each slot, the beat it waits for; for each beat, the slot that finishes it.

    groups is a list of (beats, closed): a group of that many beats whose last
    beat has type 2 when closed, or is followed by a type 1 beat otherwise.
    A group's last row is cut when it is short. A straddling slot waits for
    the beat after its first, to see whether the row goes on, unless its
    first beat has type 2.
    """
    waits = []
    finish = []
    start = 0
    while len(finish) < beats:
        for length, closed in groups:
            for row_start in range(start, start + length, 6):
                row_beats = min(6, start + length - row_start)
                for slot in range(16):
                    first_item = 3 * slot
                    if first_item >= 8 * row_beats:
                        break
                    first = row_start + first_item // 8
                    last_item = min(first_item + 2, 8 * row_beats - 1)
                    waits_next = (first_item + 2) // 8 != first_item // 8
                    if waits_next and closed and first == start + length - 1:
                        waits_next = False
                    waits.append(first + 1 if waits_next else first)
                    if any(item % 8 == 7 for item in range(first_item, last_item + 1)):
                        finish.append(len(waits) - 1)
            start += length
    return waits, finish


def ready_edges(arrivals, stalls=()):
    """Lane-bus edge of every slot that the arrivals allow, with stalled edges skipped."""
    edges = []
    slot = 0
    while last_beat(slot) < len(arrivals):
        edge = arrivals[last_beat(slot)] + 2
        if edges:
            edge = max(edge, edges[-1] + 1)
        for start, end in stalls:
            if start <= edge < end:
                edge = end
        edges.append(edge)
        slot += 1
    return edges


def credit_loop(round_trip, beats, stalls=(), pauses=(), east_pauses=(), due=20, overdue_rule=True,
                groups=((6144, True),)):
    """Edge by edge: credits, readout, gearbox, output port and peak detector.

    The peak detector has a 4-beat buffer that it empties at the lanes' rate,
    three beats every eight cycles, except during an east pause, and it
    grants a credit for every free place. That is the slowest detector the
    interface allows, so the output can only catch up by the credit rule.
    The readout keeps to the interface's rule however many credits it has
    saved. Returns the sampling edge of each beat, the edge it was sent, and the
    largest number of beats held in the input port at once.
    """
    waits, finish = slot_plan(groups, beats + 8)
    arrivals = []
    pending = []
    slots = []
    sent = []
    pace = 0
    credit = False
    outstanding = 0
    held_max = 0
    overdue_seen = [False, False]
    detector_free = 4
    detector_held = 0
    drain_phase = 0
    edge = 0
    while len(sent) < beats and edge < 40 * beats:
        sampled = edge in pending
        if sampled:
            arrivals.append(edge)
            pending.remove(edge)

        # output port: one beat an edge, in order, due, complete and credited
        next_beat = len(sent)
        if next_beat < len(arrivals) and finish[next_beat] < len(slots):
            complete = slots[finish[next_beat]] + 14
            if edge >= max(arrivals[next_beat] + due, complete) and detector_free > 0:
                sent.append(edge)
                detector_free -= 1
                detector_held += 1
        east_paused = any(start <= edge < end for start, end in east_pauses)
        if not east_paused and detector_held > 0 and drain_phase in (0, 3, 6):
            detector_held -= 1
            detector_free += 1
        drain_phase = (drain_phase + 1) % 8
        oldest = len(sent)
        overdue = (oldest < len(arrivals) and finish[oldest] < len(slots)
                   and slots[finish[oldest]] + 14 <= edge and arrivals[oldest] + due <= edge)

        # lanes: the slot for the next edge, if its beats are in and the output has room
        slot = len(slots)
        unsent = sum(1 for j in range(len(sent), len(arrivals)) if finish[j] < len(slots))
        stalled = any(start <= edge + 1 < end for start, end in stalls)
        waiting = waits[slot] >= len(arrivals) or arrivals[waits[slot]] > edge - 1
        if not waiting and not stalled and unsent < 17:
            slots.append(edge + 1)

        held = 0
        for beat in range(len(arrivals)):
            if finish[beat] >= len(slots) or slots[finish[beat]] > edge:
                held += 1
        held_max = max(held_max, held)
        if held > FIFO_DEPTH:
            raise AssertionError(f"input FIFO overflow at edge {edge}")

        in_flight = outstanding - sampled
        young = sum(1 for t in arrivals if t > edge - LATE_AGE)
        behind = (held > young and held >= 2) or (overdue_rule and overdue_seen[0])
        issue = (edge >= FIRST_CREDIT_EDGE - 1 and pace >= PACE_COST and not credit
                 and in_flight < OUTSTANDING and held + in_flight < FIFO_DEPTH
                 and not behind)
        if issue:
            pace = pace - PACE_COST + PACE_GAIN
        elif not behind:
            pace = min(pace + PACE_GAIN, PACE_MAX)
        overdue_seen = [overdue_seen[1], overdue]
        outstanding = in_flight + issue
        credit = issue
        if issue:
            answer = edge + 1 + round_trip
            for start, end in pauses:
                if start <= answer < end:
                    answer = end
            sends = sorted(arrivals + pending)
            for back in (1, 2, 3):
                if len(sends) >= back:
                    answer = max(answer, sends[-back] + (8 * back) // 3)
            pending.append(answer)
        edge += 1
    return arrivals, sent, held_max


def phases(due):
    """Every stream at the lanes' rate in every phase, from a fresh start."""
    worst = 0
    for gaps in itertools.product([2, 3], repeat=12):
        if any(sum(gaps[i:i + 3]) != 8 for i in range(len(gaps) - 2)):
            continue
        arrivals = [0]
        for gap in gaps:
            arrivals.append(arrivals[-1] + gap)
        slots = ready_edges(arrivals)
        for beat in range(len(arrivals)):
            if last_slot(beat) < len(slots):
                worst = max(worst, slots[last_slot(beat)] + 14 - arrivals[beat])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--due", type=int, default=20)
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--without-overdue", action="store_true")
    args = parser.parse_args()
    failures = []

    worst = phases(args.due)
    print(f"lanes' rate in every phase: ready at most {worst} edges after sampling")
    if worst > args.due:
        failures.append("a phase misses the due edge")

    for round_trip in range(2, 9):
        arrivals, sent, held_max = credit_loop(round_trip, 1200, due=args.due)
        spans = {arrivals[j + 3] - arrivals[j] for j in range(20, len(sent) - 3)}
        latency = {sent[j] - arrivals[j] for j in range(len(sent))}
        print(f"round trip {round_trip}: three-beat spans {sorted(spans)}, "
              f"held at most {held_max}, latency {sorted(latency)}")
        if spans != {8} or latency != {args.due}:
            failures.append(f"round trip {round_trip} is not at full rate and on time")

    cut_settle = 0
    for trial in range(args.trials // 4):
        rng = random.Random(1000 + trial)
        groups = tuple((rng.randint(1, 14), rng.random() < 0.5) for _ in range(12)) + ((6144, True),)
        arrivals, sent, _ = credit_loop(rng.randint(2, 8), 300, due=args.due, groups=groups)
        whole_rows = sum(length for length, _ in groups[:-1])
        late = [arrivals[j] for j in range(len(sent)) if sent[j] != arrivals[j] + args.due]
        if late and late[-1] >= arrivals[whole_rows]:
            cut_settle = max(cut_settle, late[-1] - arrivals[whole_rows])
    print(f"short groups with cut rows, then whole rows at full rate: beats off the due edge "
          f"up to {cut_settle} cycles into the whole rows")
    if cut_settle > 256:
        failures.append("the loop does not settle after cut rows")

    settle = 0
    for trial in range(args.trials):
        rng = random.Random(trial)
        round_trip = rng.randint(2, 8)
        disturbances = ([], [], [])
        edge = 100
        for _ in range(rng.randint(1, 5)):
            edge += rng.randint(5, 150)
            length = rng.choice([1, 1, 2, 3, 5, 20, 70, 120])
            rng.choice(disturbances).append((edge, edge + length))
            edge += length
        stalls, pauses, east_pauses = (tuple(kind) for kind in disturbances)
        groups = tuple((rng.choice([6144, rng.randint(1, 40)]), rng.random() < 0.5) for _ in range(10))
        arrivals, sent, _ = credit_loop(round_trip, 400, stalls, pauses, east_pauses, args.due,
                                        not args.without_overdue, groups)
        late = [arrivals[beat] for beat in range(len(sent))
                if sent[beat] - arrivals[beat] != args.due and arrivals[beat] >= edge]
        if late:
            settle = max(settle, late[-1] - edge)
    print(f"random lane stalls and pauses of both links: beats off the due edge sampled up to {settle} cycles after the last one ended")
    if settle > 256:
        failures.append("the loop does not settle after a stall")

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
