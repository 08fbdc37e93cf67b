# usage: openroad -python -exit scripts/check_fanout.py DESIGN.odb|NETLIST.v [--top quartzite_puc] [--limit 32]
import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--top", default="quartzite_puc")
parser.add_argument("--limit", type=int, default=32)
parser.add_argument("--show", type=int, default=10)
args = parser.parse_args()


def fail(message):
    print(f"FAIL check_fanout: {message}")
    sys.exit(1)


def verilog_instances(path):
    # Instances named in the netlist text, to catch cells that link_design
    # dropped as black boxes
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        return sum(1 for line in file if (match := pattern.match(line)) and match.group(1) not in keywords)


def load(path, top):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    tech = Tech()
    design = Design(tech)
    if path.endswith(".odb"):
        try:
            design.readDb(path)
        except RuntimeError as error:
            fail(f"cannot load {path}: {error}")
    else:
        if not os.path.isfile("flow/config.tcl"):
            fail("cannot read flow/config.tcl for the LEF files")
        try:
            design.evalTclString("source flow/config.tcl")
            design.evalTclString("read_lef $tech_lef; foreach lef $cell_lefs { read_lef $lef }; read_lef $macro_lef")
            design.evalTclString(f"read_verilog {path}; link_design {top}")
        except Exception as error:
            fail(f"cannot load {path}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"no block in {path}")
    if not path.endswith(".odb") and len(block.getInsts()) != verilog_instances(path):
        fail(f"{verilog_instances(path)} instances in {path}, {len(block.getInsts())} linked")
    return block, design, tech


register = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")


def outputs(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def sinks(net, seen):
    # Cell inputs reached from the net, through buffers and inverters
    count = 0
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if repeater.match(inst.getMaster().getName()):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for out in outputs(inst):
                count += sinks(out.getNet(), seen)
        else:
            count += 1
    return count


block, design, tech = load(args.design, args.top)
loads = []
for inst in block.getInsts():
    if not register.match(inst.getMaster().getName()):
        continue
    seen = set()
    count = sum(sinks(term.getNet(), seen) for term in outputs(inst))
    loads.append((count, inst.getName(), inst.getMaster().getName()))
if not loads:
    fail(f"no register in {args.design}")

loads.sort(reverse=True)
print(f"registers {len(loads)}, cell inputs through buffers and inverters, limit {args.limit}")
for count, name, master in loads[:args.show]:
    print(f"{count:6d}  {name} ({master})")
over = [item for item in loads if item[0] > args.limit]
if over:
    for count, name, _ in over:
        print(f"FAIL check_fanout: {name} drives {count} cell inputs")
    sys.exit(1)
print(f"PASS check_fanout: at most {loads[0][0]} cell inputs per register")
