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
CATCH_UP_HELD = 3
FIRST_CREDIT_EDGE = 8


def last_slot(beat):
    return (8 * beat + 7) // 3


def last_beat(slot):
    return (3 * slot + 2) // 8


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


def credit_loop(round_trip, beats, stalls=(), pauses=()):
    """Sampling edge of each beat, and the largest number of beats held at once."""
    arrivals = []
    pending = []
    pace = 0
    credit = False
    outstanding = 0
    held_max = 0
    edge = 0
    while len(arrivals) < beats:
        sampled = edge in pending
        if sampled:
            arrivals.append(edge)
            pending.remove(edge)
        slots = ready_edges(arrivals, stalls)
        held = 0
        for beat in range(len(arrivals)):
            slot = last_slot(beat)
            if slot >= len(slots) or slots[slot] > edge:
                held += 1
        held_max = max(held_max, held)
        if held > FIFO_DEPTH:
            raise AssertionError(f"input FIFO overflow at edge {edge}")

        in_flight = outstanding - sampled
        behind = held >= CATCH_UP_HELD
        issue = (edge >= FIRST_CREDIT_EDGE - 1 and pace >= PACE_COST and not credit
                 and in_flight < OUTSTANDING and held + in_flight < FIFO_DEPTH and not behind)
        if issue:
            pace = pace - PACE_COST + PACE_GAIN
        elif not behind:
            pace = min(pace + PACE_GAIN, PACE_MAX)
        outstanding = in_flight + issue
        credit = issue
        if issue:
            answer = edge + 1 + round_trip
            for start, end in pauses:
                if start <= answer < end:
                    answer = end
            while answer in pending:
                answer += 1
            pending.append(answer)
        edge += 1
    slots = ready_edges(arrivals, stalls)
    latency = [slots[last_slot(beat)] + 14 - arrivals[beat]
               for beat in range(len(arrivals)) if last_slot(beat) < len(slots)]
    return arrivals, latency, held_max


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
    args = parser.parse_args()
    failures = []

    worst = phases(args.due)
    print(f"lanes' rate in every phase: ready at most {worst} edges after sampling")
    if worst > args.due:
        failures.append("a phase misses the due edge")

    for round_trip in range(2, 9):
        arrivals, latency, held_max = credit_loop(round_trip, 1200)
        spans = {arrivals[j + 3] - arrivals[j] for j in range(20, len(arrivals) - 3)}
        print(f"round trip {round_trip}: three-beat spans {sorted(spans)}, "
              f"held at most {held_max}, ready at most {max(latency[3:])}")
        if spans != {8} or max(latency[3:]) > args.due:
            failures.append(f"round trip {round_trip} is not at full rate and on time")

    settle = 0
    for trial in range(args.trials):
        rng = random.Random(trial)
        round_trip = rng.randint(2, 8)
        stalls = []
        pauses = []
        edge = 100
        for _ in range(rng.randint(1, 5)):
            edge += rng.randint(5, 150)
            length = rng.choice([1, 1, 2, 3, 5, 20, 70, 120])
            (stalls if rng.random() < 0.5 else pauses).append((edge, edge + length))
            edge += length
        arrivals, latency, _ = credit_loop(round_trip, 400, tuple(stalls), tuple(pauses))
        late = [arrivals[beat] for beat, value in enumerate(latency)
                if value > args.due and arrivals[beat] >= edge]
        if late:
            settle = max(settle, late[-1] - edge)
    print(f"random stalls and pauses: late beats sampled up to {settle} cycles after the last one ended")
    if settle > 64:
        failures.append("the loop does not settle after a stall")

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
