# usage: openroad -python -exit tests/scan/chains.py DESIGN.odb OUT_DIR [--report scan_chains.txt] [--chains 8]
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("out_dir")
parser.add_argument("--report", help="the flow's stitch report, whose lengths the simulation then expects")
parser.add_argument("--chains", type=int, default=8)
args = parser.parse_args()


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


if not os.path.isfile(args.design):
    fail(f"cannot read {args.design}")
tech = Tech()
design = Design(tech)
try:
    design.readDb(args.design)
except RuntimeError as error:
    fail(f"cannot load {args.design}: {error}")
block = design.getBlock()
scan_flop = re.compile(r"^SDFH")
buffer = re.compile(r"^(BUF|HB)")
inverter = re.compile(r"^(INV|CKINV)")
instance_count = len(block.getInsts())


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def trace(chain):
    # Walk back from scan_out through QN, SI and any buffers or inverters,
    # counting inversions, one for each flop's QN among them
    port = block.findBTerm(f"scan_out[{chain}]")
    if port is None or port.getNet() is None:
        return None, 0, f"scan_out[{chain}] is not connected"
    flops, inversions, net = [], 0, port.getNet()
    while True:
        source = driver(net)
        if source is None:
            return flops, inversions, f"net {net.getName()} has no driver"
        if isinstance(source, odb.dbBTerm):
            if source.getName() == f"scan_in[{chain}]":
                return list(reversed(flops)), inversions, None
            return flops, inversions, f"reaches port {source.getName()}"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if scan_flop.match(master):
            flops.append(inst)
            inversions += 1
            next_term = inst.findITerm("SI")
        elif buffer.match(master) or inverter.match(master):
            inversions += 1 if inverter.match(master) else 0
            next_term = next(term for term in inst.getITerms() if term.isInputSignal())
        else:
            return flops, inversions, f"reaches {inst.getName()} ({master}) after {len(flops)} flops"
        if next_term.getNet() is None:
            return flops, inversions, f"{inst.getName()}/{next_term.getMTerm().getName()} is floating"
        net = next_term.getNet()
        if len(flops) > instance_count:
            return flops, inversions, "runs in a loop"


failures = []
chains = []
for chain in range(args.chains):
    flops, inversions, problem = trace(chain)
    if problem:
        failures.append(f"chain {chain} is broken: {problem}")
        flops = flops or []
    chains.append((flops, inversions))

# Every scan flop in exactly one chain
placed = {}
for chain, (flops, _) in enumerate(chains):
    for flop in flops:
        if flop.getName() in placed:
            failures.append(f"{flop.getName()} is in chains {placed[flop.getName()]} and {chain}")
        placed[flop.getName()] = chain
strays = [inst.getName() for inst in block.getInsts()
          if scan_flop.match(inst.getMaster().getName()) and inst.getName() not in placed]
if strays:
    failures.append(f"{len(strays)} scan flops are in no chain, first {strays[0]}")

# Expected lengths
lengths = [len(flops) for flops, _ in chains]
if args.report:
    if not os.path.isfile(args.report):
        fail(f"cannot read {args.report}")
    reported = {}
    with open(args.report) as file:
        for line in file:
            match = re.match(r"^chain (\d+): (\d+) flops", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
    if sorted(reported) != list(range(args.chains)):
        fail(f"{args.report} does not list chains 0 to {args.chains - 1}")
    for chain in range(args.chains):
        if reported[chain] != lengths[chain]:
            failures.append(f"chain {chain} has {lengths[chain]} flops, the stitch report {reported[chain]}")
    lengths = [reported[chain] for chain in range(args.chains)]

print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'expected':>8}")
plusargs = []
for chain, (flops, inversions) in enumerate(chains):
    # The SDFH cells have only QN, so each flop inverts as well.
    invert = (lengths[chain] + inversions - len(flops)) % 2
    print(f"{chain:5d} {len(flops):6d} {inversions - len(flops):9d} {lengths[chain]:8d}")
    plusargs += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={invert}"]

os.makedirs(args.out_dir, exist_ok=True)
with open(os.path.join(args.out_dir, "chains.args"), "w") as file:
    file.write("\n".join(plusargs) + "\n")
masters = sorted({inst.getMaster().getName() for inst in block.getInsts()})
with open(os.path.join(args.out_dir, "masters.txt"), "w") as file:
    file.write("\n".join(masters) + "\n")
design.evalTclString(f"write_verilog {os.path.join(args.out_dir, 'netlist.v')}")

for failure in failures:
    print(f"FAIL scan chains: {failure}")
if failures:
    sys.exit(1)
print(f"PASS scan chains: {args.chains} chains traced, {sum(lengths)} flops, length {min(lengths)} to {max(lengths)}")
