#!/usr/bin/env python3
"""Cycle model of the west credit loop, the flow and the lockstep lanes.

The input port, puc_flow, the places from the decision register to loop11 and
the queues of the output port are followed register by register, without
data. The default run must pass, and --due 19, --without-overdue,
--without-trim, --late-age 6 and --bypass-depth 7 must each fail.
"""

import argparse
import collections
import random
import sys

MIDDLE, FIRST, LAST, CONFIG = 0, 1, 2, 3
IDLE, OPEN, GAP, DRAIN = 0, 1, 2, 3

PACE_GAIN = 3
PACE_COST = 8
PACE_MAX = 10
OUTSTANDING = 4
FIFO_DEPTH = 7
BYPASS_DEPTH = 12
TOKEN_DEPTH = 16
PACK_DEPTH = 4
OUT_DEPTH = 8
DETECTOR_DEPTH = 4
LANE_STAGES = 13
LATE_AGE = 7
TRIM_AGE = 5
SETTLE_CYCLES = 15
FIRST_CREDIT_EDGE = 8
DRAIN_WAIT = 64
NULLS = 32
RECOVERY_CYCLES = 256
CUT_LATE_CYCLES = 2
BURSTS = 300


class Stream:
    """Beat types of groups and configuration runs, and the last beat of every cut row."""

    def __init__(self):
        self.types = []
        self.cuts = []

    def group(self, length, closed=True):
        start = len(self.types)
        self.types += [FIRST] + [MIDDLE] * (length - 1)
        if closed:
            self.types[-1] = LAST
        if length % 6:
            self.cuts.append(start + length - 1)
        return self

    def configs(self, count):
        self.types += [CONFIG] * count
        return self


class Run:
    """One stream through the block.

    Each step works out the cycle after an edge from the registers that the
    edge left, then loads the registers of the next edge. The readout answers
    every credit after a fixed round trip and keeps the lanes' rate however
    many credits it has saved. The peak detector has a 4-beat buffer that it
    empties three times in eight cycles, except during an east pause, and
    grants a credit for every free place. It is the slowest detector that the
    interface allows, so the output can only catch up by the credit rule.
    """

    def __init__(self, types, round_trip, pauses=(), east_pauses=(), due=20, late_age=LATE_AGE,
                 trim_rule=True, overdue_rule=True, bypass_depth=BYPASS_DEPTH, arrivals=None):
        self.types = types
        self.round_trip = round_trip
        self.pauses = pauses
        self.east_pauses = east_pauses
        self.due = due
        self.late_age = late_age
        self.trim_rule = trim_rule
        self.overdue_rule = overdue_rule
        self.bypass_depth = bypass_depth
        self.forced = arrivals is not None
        self.pending = collections.deque(arrivals or ())

        self.edge = 0
        self.arrivals = []
        self.sent = {}
        self.bus_edge = {}
        self.ready = {}
        self.most = collections.Counter()

        # input port
        self.port = None
        self.fifo = collections.deque()
        self.due_line = collections.deque([False] * (due - 1), maxlen=due - 1)
        self.pace = 0
        self.outstanding = 0
        self.in_credit = False
        self.overdue_q = False
        self.settle_count = 0

        # flow
        self.state = IDLE
        self.slot = 0
        self.wait_count = 0
        self.null_count = 0
        self.drained = False
        self.advance = False
        self.item_valid = False
        self.item_beat = None

        # lanes
        # Each place holds the beat that its slot finishes, or None.
        self.bus = None
        self.advance_q = False
        self.stages = collections.deque([None] * LANE_STAGES, maxlen=LANE_STAGES)
        self.fresh = False

        # output port
        self.tokens = collections.deque()
        self.bypass = 0
        self.pack = collections.deque()
        self.out = collections.deque()
        self.due_count = 0
        self.overdue = False
        self.detector_free = DETECTOR_DEPTH
        self.detector_held = 0

    def kind(self, beat):
        return self.types[beat]

    def young(self, age):
        """Beats sampled in the last age edges, this one included."""
        return (self.port is not None) + sum(self.due_line[index] for index in range(age - 1))

    def step(self):
        edge = self.edge

        # input FIFO head
        finish_take = self.item_valid and self.item_beat is not None
        config_pop = (bool(self.fifo) and self.kind(self.fifo[0]) == CONFIG and not self.item_valid
                      and len(self.tokens) != TOKEN_DEPTH)
        pop = config_pop or finish_take
        if finish_take and self.fifo[0] != self.item_beat:
            raise AssertionError(f"edge {edge}: a slot finishes beat {self.item_beat}, not the head")
        view = [self.fifo[index] for index in range(pop, min(pop + 2, len(self.fifo)))]
        if self.port is not None:
            view.append(self.port)
        first = view[0] if view else None
        second = view[1] if len(view) > 1 else None
        first_type = None if first is None else self.kind(first)
        second_type = None if second is None else self.kind(second)

        # flow decision
        phase = self.slot % 8
        straddle = phase in (2, 5)
        finish = straddle or phase == 7
        opens = self.state not in (OPEN, DRAIN) or (phase == 0 and first_type == FIRST)
        first_config = first_type == CONFIG
        cut = straddle and (first_type == LAST or second_type in (FIRST, CONFIG))
        ready = (first is not None and not first_config
                 and (not straddle or first_type == LAST or second is not None))
        closes = finish and (first_type == LAST or second_type == CONFIG)
        room = len(self.pack) + self.advance_q + self.fresh + self.advance + 1 <= PACK_DEPTH
        token_room = len(self.tokens) + pop + 1 <= TOKEN_DEPTH
        take_bin = ready and room and (not finish or token_room) and self.state != DRAIN
        take_null = room and ((self.state == OPEN and first_config) or (self.state == GAP and not ready)
                              or self.state == DRAIN)
        nulls_done = take_null and self.null_count == NULLS - 1

        state_next = self.state
        if take_bin:
            state_next = GAP if closes else OPEN
        elif self.state in (IDLE, GAP):
            state_next = IDLE if nulls_done else self.state
        elif first_config:
            state_next = GAP
        elif self.state == OPEN and not ready and not self.drained and self.wait_count == DRAIN_WAIT - 1:
            state_next = DRAIN
        elif self.state == DRAIN and nulls_done:
            state_next = OPEN

        # packer and output FIFO
        pack_data = self.fresh and self.stages[-1] is not None
        due = self.due_count != 0 or self.due_line[-1]
        send_ok = self.detector_free > 0 and due
        out_space = len(self.out) != OUT_DEPTH or send_ok
        head = self.tokens[0] if self.tokens else None
        move_data = (head is not None and self.kind(head) != CONFIG and (bool(self.pack) or pack_data)
                     and out_space)
        move_config = head is not None and self.kind(head) == CONFIG and out_space
        moved = head if move_data or move_config else None
        send = send_ok and (bool(self.out) or moved is not None)
        overdue = self.due_count != 0 and bool(self.out)

        # credit
        held = len(self.fifo) + (self.port is not None)
        in_flight = self.outstanding - (self.port is not None)
        configs = sum(1 for beat in self.fifo if self.kind(beat) == CONFIG)
        port_config = self.port is not None and self.kind(self.port) == CONFIG
        lag_three = held > self.young(self.late_age) and held >= 2
        lag_one = self.trim_rule and held > self.young(TRIM_AGE) and held >= 2
        trim = lag_one and self.settle_count == 0
        behind = lag_three or trim or (self.overdue_rule and self.overdue_q)
        issue = (edge >= FIRST_CREDIT_EDGE - 1 and self.pace >= PACE_COST and not self.in_credit
                 and not behind and in_flight < OUTSTANDING and held + in_flight < FIFO_DEPTH
                 and self.bypass + configs + port_config + in_flight < self.bypass_depth)

        # readout
        if issue and not self.forced:
            answer = edge + 1 + self.round_trip
            for start, end in self.pauses:
                if start <= answer < end:
                    answer = end
            sends = self.arrivals[-3:] + list(self.pending)
            for back in (1, 2, 3):
                if len(sends) >= back:
                    answer = max(answer, sends[-back] + (8 * back) // 3)
            self.pending.append(answer)

        # output port and peak detector
        if send:
            leaving = self.out.popleft() if self.out else moved
            self.sent[leaving] = edge + 1
            self.detector_free -= 1
            self.detector_held += 1
        if moved is not None and moved not in self.sent:
            self.out.append(moved)
        if pack_data:
            self.ready[self.stages[-1]] = edge + 1
            if not (move_data and not self.pack):
                self.pack.append(self.stages[-1])
        if move_data and self.pack and self.pack[0] == moved:
            self.pack.popleft()
        if moved is not None:
            self.tokens.popleft()
        self.bypass += config_pop - move_config
        if pop:
            self.tokens.append(self.fifo[0])
        self.due_count += self.due_line[-1] - send
        east_paused = any(start <= edge < end for start, end in self.east_pauses)
        if not east_paused and self.detector_held > 0 and edge % 8 in (0, 3, 6):
            self.detector_held -= 1
            self.detector_free += 1

        # lanes
        if self.advance_q:
            self.stages.appendleft(self.bus)
        self.fresh = self.advance_q
        self.advance_q = self.advance
        if self.advance:
            self.bus = self.item_beat if self.item_valid else None
            if self.bus is not None:
                self.bus_edge[self.bus] = edge + 1

        # flow registers
        if take_bin and not (cut or closes):
            self.slot = 1 if opens else (self.slot + 1) % 16
        elif take_bin or first_config:
            self.slot = 0
        if self.state != OPEN or ready:
            self.wait_count = 0
        elif not self.drained:
            self.wait_count += 1
        if state_next != self.state:
            self.null_count = 0
        elif take_null:
            self.null_count += 1
        if take_bin:
            self.drained = False
        elif self.state == DRAIN and nulls_done:
            self.drained = True
        self.state = state_next
        self.advance = take_bin or take_null
        self.item_valid = take_bin
        self.item_beat = first if take_bin and finish else None

        # input port registers
        if pop:
            self.fifo.popleft()
        self.due_line.appendleft(self.port is not None)
        if self.port is not None:
            self.fifo.append(self.port)
        self.port = None
        if self.pending and self.pending[0] == edge + 1 and len(self.arrivals) < len(self.types):
            self.pending.popleft()
            self.port = len(self.arrivals)
            self.arrivals.append(edge + 1)
        if issue:
            self.pace = self.pace - PACE_COST + PACE_GAIN
        elif not behind:
            self.pace = min(self.pace + PACE_GAIN, PACE_MAX)
        self.outstanding = in_flight + issue
        self.in_credit = issue
        self.overdue_q, self.overdue = self.overdue, overdue
        self.settle_count = SETTLE_CYCLES if trim else max(self.settle_count - 1, 0)

        # queue limits
        if len(self.fifo) > FIFO_DEPTH:
            raise AssertionError(f"edge {edge + 1}: input FIFO overflow")
        if self.bypass > self.bypass_depth:
            raise AssertionError(f"edge {edge + 1}: bypass queue overflow")
        if len(self.pack) > PACK_DEPTH or len(self.out) > OUT_DEPTH:
            raise AssertionError(f"edge {edge + 1}: output port queue overflow")
        self.most["held"] = max(self.most["held"], held)
        self.most["bypass"] = max(self.most["bypass"], self.bypass)
        self.most["tokens"] = max(self.most["tokens"], len(self.tokens))
        self.edge = edge + 1

    def run(self, beats=None):
        beats = len(self.types) if beats is None else beats
        limit = 40 * beats + 4000
        while len(self.sent) < beats and self.edge < limit:
            self.step()
        return self

    def late(self, beat):
        return self.sent[beat] - self.arrivals[beat] - self.due


def lateness(run, disturbances):
    """Most cycles late, and most cycles from the end of a disturbance to the sampling of a late beat.

    A beat counts against every disturbance that starts before its due edge.
    """
    worst = 0
    settle = -1
    for beat in run.sent:
        late = run.late(beat)
        worst = max(worst, late)
        if late:
            sampled = run.arrivals[beat]
            ends = [end for start, end in disturbances if start <= sampled + run.due]
            settle = max(settle, sampled - max(ends) if ends else sampled)
    return worst, settle


def cut_spans(run, stream):
    return [(run.arrivals[beat], run.arrivals[beat]) for beat in stream.cuts if beat < len(run.arrivals)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--due", type=int, default=20)
    parser.add_argument("--late-age", type=int, default=LATE_AGE)
    parser.add_argument("--bypass-depth", type=int, default=BYPASS_DEPTH)
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--without-trim", action="store_true")
    parser.add_argument("--without-overdue", action="store_true")
    args = parser.parse_args()
    rules = dict(due=args.due, late_age=args.late_age, trim_rule=not args.without_trim,
                 overdue_rule=not args.without_overdue, bypass_depth=args.bypass_depth)
    failures = []

    # every phase at the lanes' rate
    bus_worst = 0
    ready_worst = 0
    for phase in range(3):
        arrivals = [20]
        for beat in range(59):
            arrivals.append(arrivals[-1] + (2, 3, 3)[(phase + beat) % 3])
        run = Run(Stream().group(60).types, 2, arrivals=arrivals, **rules).run()
        for beat in range(60):
            bus_worst = max(bus_worst, run.bus_edge[beat] - arrivals[beat])
            ready_worst = max(ready_worst, run.ready[beat] - arrivals[beat])
    print(f"lanes' rate in every phase: last slot on the lane bus at most {bus_worst} edges after "
          f"sampling, complete at most {ready_worst}")
    first_age = min(TRIM_AGE, args.late_age) if not args.without_trim else args.late_age
    if bus_worst > first_age or ready_worst > args.due:
        failures.append("a phase at full rate is behind")

    # full rate
    for round_trip in range(2, 9):
        run = Run(Stream().group(6 * 200).types, round_trip, **rules).run(1200)
        spans = {run.arrivals[beat + 3] - run.arrivals[beat] for beat in range(20, 1197)}
        latency = {run.sent[beat] - run.arrivals[beat] for beat in range(1200)}
        print(f"round trip {round_trip}: three-beat spans {sorted(spans)}, held at most "
              f"{run.most['held']}, latency {sorted(latency)}")
        if spans != {8} or latency != {args.due}:
            failures.append(f"round trip {round_trip} is not at full rate and on time")

    # configuration runs between groups
    broken = []
    for count in range(1, 13):
        for round_trip in range(2, 9):
            stream = Stream()
            for group in range(4):
                stream.group(48, group % 2 == 0).configs(count)
            run = Run(stream.group(48).types, round_trip, **rules).run()
            spans = {run.arrivals[beat + 3] - run.arrivals[beat] for beat in range(20, len(stream.types) - 3)}
            if spans != {8} or any(run.late(beat) for beat in run.sent):
                broken.append(count)
    print(f"runs of 1 to 12 configuration beats between groups: "
          + (f"off the full rate or the due edge from runs of {min(broken)}" if broken else
             "full rate and on time"))
    if broken:
        failures.append("a run of configuration beats breaks the credit pattern")

    # two cut rows, whole rows for over 256 cycles, a configuration and a new group
    fault_runs = set()
    fault_after = 0
    fault_late = 0
    runs = 0
    for lead in (61, 62):
        for cut in (1, 2, 4, 5):
            for closed in (False, True):
                for round_trip in range(2, 9):
                    stream = (Stream().group(lead, False).group(cut, closed).group(6 * 21, False)
                              .configs(1).group(36))
                    run = Run(stream.types, round_trip, **rules).run()
                    runs += 1
                    last_cut = run.arrivals[stream.cuts[-1]]
                    for beat in run.sent:
                        after = run.arrivals[beat] - last_cut
                        if run.late(beat) and after > RECOVERY_CYCLES:
                            fault_runs.add(runs)
                            fault_after = max(fault_after, after)
                            fault_late = max(fault_late, run.late(beat))
    print(f"two cut rows, 21 whole rows, a configuration and a group: {len(fault_runs)} of {runs} runs with "
          f"beats late more than {RECOVERY_CYCLES} cycles after the cut"
          + (f", up to {fault_after} cycles after it and {fault_late} cycles late" if fault_runs else ""))
    if fault_runs:
        failures.append("a lag left by cut rows reaches a group start")

    # short groups with cut rows and configurations, then whole rows
    cut_worst = 0
    cut_settle = -1
    trials = max(1, args.trials // 4)
    for trial in range(trials):
        rng = random.Random(1000 + trial)
        stream = Stream()
        for group in range(12):
            if rng.random() < 0.3:
                stream.configs(rng.randint(1, 3))
            stream.group(rng.randint(1, 14), rng.random() < 0.5)
        stream.group(6 * 50, False).group(6)
        run = Run(stream.types, rng.randint(2, 8), **rules).run()
        worst, settle = lateness(run, cut_spans(run, stream))
        cut_worst = max(cut_worst, worst)
        cut_settle = max(cut_settle, settle)
    print(f"short groups with cut rows and configurations, {trials} trials: beats at most {cut_worst} "
          f"cycles late, a late beat sampled up to {cut_settle} cycles after the last cut")

    # bursts of groups of one to four beats
    # The set is fixed, so that the figure does not depend on --trials.
    burst_worst = 0
    burst_settle = -1
    for trial in range(BURSTS):
        rng = random.Random(2000 + trial)
        stream = Stream().group(60, False)
        for group in range(rng.randint(2, 10)):
            if rng.random() < 0.2:
                stream.configs(rng.randint(1, 2))
            stream.group(rng.randint(1, 4), rng.random() < 0.5)
        stream.group(6 * 30, False).configs(1).group(60)
        run = Run(stream.types, rng.randint(2, 8), **rules).run()
        worst, settle = lateness(run, cut_spans(run, stream))
        burst_worst = max(burst_worst, worst)
        burst_settle = max(burst_settle, settle)
    print(f"bursts of groups of 1 to 4 beats, {BURSTS} streams: beats at most {burst_worst} cycles late, "
          f"a late beat sampled up to {burst_settle} cycles after the last cut")
    if max(cut_worst, burst_worst) > CUT_LATE_CYCLES:
        failures.append(f"a beat near cut rows is more than {CUT_LATE_CYCLES} cycles late")
    if max(cut_settle, burst_settle) >= RECOVERY_CYCLES:
        failures.append("the loop does not settle after cut rows")

    # pauses of both links, cut rows and configurations
    settle = -1
    for trial in range(args.trials):
        rng = random.Random(trial)
        round_trip = rng.randint(2, 8)
        pauses = ([], [])
        edge = 100
        for pause in range(rng.randint(1, 5)):
            edge += rng.randint(5, 150)
            length = rng.choice([1, 1, 2, 3, 5, 20, 70, 120])
            rng.choice(pauses).append((edge, edge + length))
            edge += length
        stream = Stream()
        while len(stream.types) < 500:
            if rng.random() < 0.3:
                stream.configs(rng.choice([1, 1, 1, 2, 3, 5, 8]))
            if rng.random() < 0.6:
                stream.group(rng.randint(1, 40), rng.random() < 0.5)
            else:
                stream.group(6 * rng.randint(1, 30), rng.random() < 0.5)
        run = Run(stream.group(6).types, round_trip, pauses[0], pauses[1], **rules).run()
        settle = max(settle, lateness(run, cut_spans(run, stream) + pauses[0] + pauses[1])[1])
    print(f"pauses of both links, cut rows and configurations, {args.trials} trials: a late beat sampled "
          f"up to {settle} cycles after the last cut or pause")
    if settle >= RECOVERY_CYCLES:
        failures.append("the loop does not settle after a cut or a pause")

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
