"""Clone registers that drive more than the fan-out limit, splitting their loads by place."""
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from flowdb import Session, fail

source, target, report = sys.argv[1], sys.argv[2], sys.argv[3]
session = Session(source)
block = session.block
# One input of each register's fan-out is kept for the next flop's SI.
limit = int(session.number("clone_fanout")) - 1
sync_pattern = session.setting("sync_pattern")
buffer_master = re.compile(r"^(BUF|HB)")
inverter_master = re.compile(r"^(INV|CKINV)")
inverter = session.master(session.setting("clone_inverter"))


def is_buffer(inst):
    return buffer_master.match(inst.getMaster().getName()) is not None


def is_inverter(inst):
    return inverter_master.match(inst.getMaster().getName()) is not None


def output(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term
    return None


def leaves(net, buffers, inverted=False):
    # Input pins that the net reaches directly or through buffers and
    # inverters, each with its polarity
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if is_buffer(inst) or is_inverter(inst):
            buffers.append(inst)
            driven = output(inst).getNet()
            if driven is not None:
                found += leaves(driven, buffers, inverted != is_inverter(inst))
        else:
            found.append((term, inverted))
    return found


def centre(term):
    if isinstance(term, tuple):
        term = term[0]
    box = term.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def split(terms, parts):
    # Recursive bisection across the wider spread, equal counts
    if parts == 1:
        return [terms]
    xs = [centre(term)[0] for term in terms]
    ys = [centre(term)[1] for term in terms]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    terms = sorted(terms, key=lambda term: centre(term)[axis])
    first = parts // 2
    cut = len(terms) * first // parts
    return split(terms[:cut], first) + split(terms[cut:], parts - first)


def remove_dead_buffers(buffers):
    for inst in reversed(buffers):
        term = output(inst)
        net = term.getNet()
        if net is not None and any(t.isInputSignal() for t in net.getITerms()):
            continue
        if net is not None and net.getBTerms():
            continue
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)


lines = []
clones = 0
for flop in list(block.getInsts()):
    if not flop.getMaster().getName().startswith("SDFH"):
        continue
    if fnmatch.fnmatchcase(flop.getName(), sync_pattern):
        continue
    qn = flop.findITerm("QN").getNet()
    if qn is None:
        continue
    buffers = []
    loads = [load for load in leaves(qn, buffers) if load[0].getInst() != flop]
    if len(loads) <= limit:
        continue
    parts = math.ceil(len(loads) / limit)
    groups = split(loads, parts)
    home = centre(flop.findITerm("QN"))
    groups.sort(key=lambda group: min(abs(centre(t)[0] - home[0]) + abs(centre(t)[1] - home[1]) for t in group))
    nets = {term.getMTerm().getName(): term.getNet() for term in flop.getITerms()}
    for index, group in enumerate(groups[1:], start=1):
        name = f"{flop.getName()}_clone{index}"
        clone = odb.dbInst_create(block, flop.getMaster(), name)
        net = odb.dbNet_create(block, f"{name}_QN")
        for pin in ("CLK", "D", "SE"):
            clone.findITerm(pin).connect(nets[pin])
        clone.findITerm("QN").connect(net)
        clone.findITerm("SI").connect(net)
        xs = [centre(term)[0] for term in group]
        ys = [centre(term)[1] for term in group]
        clone.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        clone.setPlacementStatus("PLACED")
        clones += 1

        # Loads behind an odd number of inverters share one new inverter
        inverted_net = None
        if any(inverted for _, inverted in group):
            gate = odb.dbInst_create(block, inverter, f"{name}_inverter")
            inverted_net = odb.dbNet_create(block, f"{name}_Q")
            gate.findITerm("A").connect(net)
            gate.findITerm("Y").connect(inverted_net)
            gate.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
            gate.setPlacementStatus("PLACED")
        for term, inverted in group:
            term.disconnect()
            term.connect(inverted_net if inverted else net)
    remove_dead_buffers(buffers)
    lines.append(f"{flop.getName()} {len(loads)} loads, {parts - 1} clones")

with open(report, "w") as file:
    file.write(f"registers over {limit} loads: {len(lines)}, clones added: {clones}\n")
    file.write("\n".join(lines) + "\n")
print(f"clone: {len(lines)} registers over {limit} loads, {clones} clones")
session.write(target)
