"""Spare cells: count by type, groups, reach from every register; fails on a broken group."""
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import odb
from flowdb import Session

failures = []


def stop(message):
    print(f"FAIL spare_report: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: spare_report.py DB REPORT")
source, report = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    stop(f"cannot read {source}")
session = Session(source)
block = session.block
dbu = session.dbu
core = block.getCoreArea()
gate_types = [name.split("_")[0].lower() for name in session.words("spare_gates")]
flop_type = session.setting("spare_flop").split("_")[0].lower()
mix = gate_types + [flop_type]
reach = session.number("spare_reach")
share = session.number("spare_share")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver(net):
    if net is None:
        return None
    for term in net.getITerms():
        if term.isOutputSignal():
            return term.getInst()
    return None


def is_tie(inst):
    return inst is not None and inst.getMaster().getName().startswith("TIE")


def reaches(port, net, clock=False, inverted=False, depth=0):
    # Back through buffers and inverters (and clock gates on a clock) to a
    # port, with an even number of inversions
    if net is None or depth > 40:
        return False
    if any(term.getName() == port for term in net.getBTerms()):
        return not inverted
    source = driver(net)
    if source is None:
        return False
    master = source.getMaster().getName()
    if clock and master.startswith("ICG"):
        return reaches(port, source.findITerm("CLK").getNet(), clock, inverted, depth + 1)
    if re.match(r"^(BUF|HB|INV|CKINV)", master):
        return reaches(port, source.findITerm("A").getNet(), clock, inverted != ("INV" in master), depth + 1)
    return False


# Spares by group and type
spare_name = re.compile(r"^(spare_\d+)_([a-z0-9]+)$")
groups = defaultdict(dict)
standard_cells = 0
registers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
        continue
    standard_cells += 1
    name = plain(inst.getName())
    match = spare_name.match(name)
    if match:
        if match.group(2) in mix:
            groups[match.group(1)][match.group(2)] = inst
        continue
    if master.getName().startswith(("SDFH", "DFF")):
        registers.append((name, centre(inst)))
if not groups:
    stop("no spare cell in the database")
if not registers:
    stop("no register in the database")

# Every group whole, placed, wired as a spare
core_box = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
count = Counter()
full = {}
for group, cells in sorted(groups.items()):
    missing = [kind for kind in mix if kind not in cells]
    if missing:
        failures.append(f"{group} lacks {' '.join(missing)}")
    for kind, inst in sorted(cells.items()):
        count[kind] += 1
        name = plain(inst.getName())
        if inst.getPlacementStatus() not in ("PLACED", "FIXED", "LOCKED", "FIRM"):
            failures.append(f"{name} is not placed ({inst.getPlacementStatus()})")
            continue
        x, y = centre(inst)
        if not (core_box[0] <= x <= core_box[2] and core_box[1] <= y <= core_box[3]):
            failures.append(f"{name} lies outside the core at ({x:.2f}, {y:.2f})")
        if kind == flop_type:
            if not reaches("clk", inst.findITerm("CLK").getNet(), clock=True):
                failures.append(f"{name} CLK does not reach the clk pin")
            if not reaches("scan_en", inst.findITerm("SE").getNet()):
                failures.append(f"{name} SE does not reach scan_en")
            if not is_tie(driver(inst.findITerm("D").getNet())):
                failures.append(f"{name} D is not tied")
            if inst.findITerm("QN").getNet() is None:
                failures.append(f"{name} QN drives nothing, so it is in no scan chain")
        else:
            if not inst.isDoNotTouch():
                failures.append(f"{name} is not dont_touch")
            for term in inst.getITerms():
                mterm = term.getMTerm()
                if mterm.getSigType() != "SIGNAL":
                    continue
                if mterm.getIoType() == "INPUT" and not is_tie(driver(term.getNet())):
                    failures.append(f"{name}/{mterm.getName()} is not on a tie cell")
                if mterm.getIoType() == "OUTPUT" and term.getNet() is not None:
                    failures.append(f"{name}/{mterm.getName()} is connected")
    if not missing:
        full[group] = [centre(inst) for inst in cells.values() if inst.getPlacementStatus() != "NONE"]

# Reach: the distance from a register to a group is to its farthest cell
def distance(point, group):
    return max(math.hypot(point[0] - x, point[1] - y) for x, y in full[group])


units = []
for index in range(int(session.tcl("llength $::spare_units"))):
    units.append((session.tcl(f"lindex $::spare_units {index} 0"), re.compile(session.tcl(f"lindex $::spare_units {index} 2"))))
worst = {}
for name, point in registers:
    if not full:
        break
    group = min(full, key=lambda group: distance(point, group))
    reach_here = distance(point, group)
    for unit, pattern in [("all", None)] + units:
        if pattern is None or pattern.search(name):
            if unit not in worst or reach_here > worst[unit][0]:
                worst[unit] = (reach_here, name, group)

# Density over each unit's register box
def groups_in(box):
    inside = 0
    for cells in full.values():
        x = sum(c[0] for c in cells) / len(cells)
        y = sum(c[1] for c in cells) / len(cells)
        inside += box[0] <= x <= box[2] and box[1] <= y <= box[3]
    return inside


lines = []
spares = sum(count.values())
lines.append(f"spare cells: {spares} in {len(groups)} groups, {len(full)} whole, "
             f"{100.0 * spares / standard_cells:.2f}% of {standard_cells} standard cells (at least {100 * share:.0f}%)")
lines.append("mix: " + ", ".join(f"{kind} {count[kind]}" for kind in mix))
lines.append("spare clock gates: none")
lines.append(f"{'unit':<14} {'registers':>9} {'reach (um)':>10} {'groups/1000 um2':>15}  farthest register")
area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
for unit, pattern in [("all", None)] + units:
    members = [point for name, point in registers if pattern is None or pattern.search(name)]
    if not members:
        failures.append(f"unit {unit} has no register")
        continue
    if unit == "all":
        box, box_area = core_box, area
    else:
        box = (min(p[0] for p in members), min(p[1] for p in members), max(p[0] for p in members), max(p[1] for p in members))
        box_area = max(1.0, (box[2] - box[0]) * (box[3] - box[1]))
    reach_here, name, group = worst.get(unit, (float("inf"), "-", "-"))
    lines.append(f"{unit:<14} {len(members):>9} {reach_here:>10.1f} {1000.0 * groups_in(box) / box_area:>15.2f}  {name} to {group}")
    if reach_here > reach:
        failures.append(f"{unit}: register {name} is {reach_here:.1f} um from a whole group (at most {reach:.0f})")
if spares < share * standard_cells:
    failures.append(f"{spares} spare cells are under {100 * share:.0f}% of {standard_cells}")

lines.append("groups (centre in um):")
for group, cells in sorted(groups.items()):
    placed = [centre(inst) for inst in cells.values()]
    x = sum(p[0] for p in placed) / len(placed)
    y = sum(p[1] for p in placed) / len(placed)
    lines.append(f"  {group} {x:8.2f} {y:8.2f} {len(cells)} cells")

verdict = [f"FAIL spare_report: {failure}" for failure in failures] or \
    [f"PASS spare_report: {spares} spares, every register within {worst['all'][0]:.1f} um of a whole group"]
with open(report, "w") as file:
    file.write("\n".join(lines + verdict) + "\n")
print("\n".join(lines[:4 + len(units) + 1] + verdict))
sys.exit(1 if failures else 0)
