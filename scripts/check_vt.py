# usage: openroad -python -exit scripts/check_vt.py DESIGN.odb|NETLIST.v [--top quartzite_puc] [--limit 28]
import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--top", default="quartzite_puc")
parser.add_argument("--limit", type=float, default=28.0)
args = parser.parse_args()


def fail(message):
    print(f"FAIL check_vt: {message}")
    sys.exit(1)


def verilog_instances(path):
    # Instances named in the netlist text, to catch cells that link_design
    # dropped as black boxes
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        return sum(1 for line in file if (match := pattern.match(line)) and match.group(1) not in keywords)


if not os.path.isfile(args.design):
    fail(f"cannot read {args.design}")
tech = Tech()
design = Design(tech)
if args.design.endswith(".odb"):
    try:
        design.readDb(args.design)
    except RuntimeError as error:
        fail(f"cannot load {args.design}: {error}")
else:
    if not os.path.isfile("flow/config.tcl"):
        fail("cannot read flow/config.tcl for the LEF files")
    try:
        design.evalTclString("source flow/config.tcl")
        design.evalTclString("read_lef $tech_lef; foreach lef $cell_lefs { read_lef $lef }; read_lef $macro_lef")
        design.evalTclString(f"read_verilog {args.design}; link_design {args.top}")
    except Exception as error:
        fail(f"cannot load {args.design}: {error}")
block = design.getBlock()
if block is None:
    fail(f"no block in {args.design}")
if not args.design.endswith(".odb") and len(block.getInsts()) != verilog_instances(args.design):
    fail(f"{verilog_instances(args.design)} instances in {args.design}, {len(block.getInsts())} linked")

# Count by flavour
# Every standard cell instance counts, taps, fill and decap included. They
# are shown apart so that the share can be judged both ways.
flavour = re.compile(r"_ASAP7_75t_(SL|L|R)$")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
counts = {vt: [0, 0] for vt in names.values()}
macros = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    match = flavour.search(master.getName())
    if match is None:
        unknown.append(f"{inst.getName()} ({master.getName()})")
        continue
    counts[names[match.group(1)]][1 if physical.match(master.getName()) else 0] += 1

total = sum(sum(pair) for pair in counts.values())
if unknown:
    for line in unknown[:10]:
        print(f"FAIL check_vt: no threshold flavour in {line}")
    fail(f"{len(unknown)} standard cells of unknown flavour")
if total == 0:
    fail(f"no standard cell in {args.design}")

print(f"{'Vt':6} {'logic':>8} {'tap/fill/decap':>15} {'share':>7}")
for vt, (logic, other) in counts.items():
    print(f"{vt:6} {logic:8d} {other:15d} {100.0 * (logic + other) / total:6.1f}%")
logic_total = sum(pair[0] for pair in counts.values())
slvt = sum(counts["SLVT"])
share = 100.0 * slvt / total
logic_share = 100.0 * counts["SLVT"][0] / logic_total if logic_total else 0.0
print(f"standard cells {total} ({logic_total} logic), macros {macros} not counted")
print(f"SLVT {share:.1f}% of all standard cells, {logic_share:.1f}% of logic cells")
if share > args.limit:
    fail(f"SLVT share {share:.1f}% is over {args.limit:g}%")
print(f"PASS check_vt: SLVT share {share:.1f}% within {args.limit:g}%")
