"""Spare cell groups: the flops before stitching, the gates after the tie repair."""
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from flowdb import Session, fail

mode, source, target, groups_file = sys.argv[1:5]
if mode not in ("flops", "gates"):
    fail(f"unknown mode {mode}")
session = Session(source)
block = session.block
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
flop_master = session.master(session.setting("spare_flop"))
gate_masters = [session.master(name) for name in session.words("spare_gates")]
tie_master = session.master(session.setting("tie_low").split()[0])
tie_pin = session.setting("tie_low").split()[1]
tie_fanout = int(session.number("spare_tie_fanout"))


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFF")) and not plain(inst.getName()).startswith("spare_")


def type_name(master):
    return master.getName().split("_")[0].lower()


def row_position(x, y, width):
    # Left end of a run of width centred on (x, y), on the site and row grid
    row = max(0, min(len(block.getRows()) - 1, round((y - core.yMin()) / row_height)))
    left = x - width // 2
    left = core.xMin() + (left - core.xMin()) // site_width * site_width
    left = max(core.xMin(), min(core.xMax() - width, left))
    return left, core.yMin() + row * row_height


def clear_of_macros(x, y, margin):
    # A point inside a macro and its margin goes to the nearest side outside
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0, y0 = box.xMin() - margin, box.yMin() - margin
        x1, y1 = box.xMax() + margin, box.yMax() + margin
        if x0 < x < x1 and y0 < y < y1:
            moves = [(x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1)]
            inside = [move for move in moves if core.xMin() < move[1] < core.xMax() and core.yMin() < move[2] < core.yMax()]
            _, x, y = min(inside)
    return x, y


def kmeans(points, count):
    # Seeds evenly spaced along x, then a fixed number of rounds, so the
    # result depends on the placement only
    points = sorted(points)
    centres = [points[(2 * index + 1) * len(points) // (2 * count)] for index in range(count)]
    for _ in range(30):
        members = [[] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)), key=lambda index: (point[0] - centres[index][0]) ** 2 + (point[1] - centres[index][1]) ** 2)
            members[nearest].append(point)
        centres = [(sum(p[0] for p in group) // len(group), sum(p[1] for p in group) // len(group)) if group else centres[index]
                   for index, group in enumerate(members)]
    return centres


def group_points():
    points = []

    # Base grid over the core
    columns, rows = (int(word) for word in session.words("spare_grid"))
    pitch_x = (core.xMax() - core.xMin()) / columns
    pitch_y = (core.yMax() - core.yMin()) / rows
    for row in range(rows):
        for column in range(columns):
            points.append(("grid", int(core.xMin() + (column + 0.5) * pitch_x), int(core.yMin() + (row + 0.5) * pitch_y)))

    # Control units
    registers = [(plain(inst.getName()), centre(inst)) for inst in block.getInsts() if is_register(inst)]
    for index in range(int(session.tcl("llength $::spare_units"))):
        unit = session.tcl(f"lindex $::spare_units {index} 0")
        count = int(session.tcl(f"lindex $::spare_units {index} 1"))
        pattern = re.compile(session.tcl(f"lindex $::spare_units {index} 2"))
        members = [position for name, position in registers if pattern.search(name)]
        if len(members) < count:
            fail(f"unit {unit} has {len(members)} registers, fewer than its {count} spare groups")
        points += [(unit, x, y) for x, y in kmeans(members, count)]

    margin = session.um(session.number("macro_halo")) + 2 * row_height
    return [(kind, *clear_of_macros(x, y, margin)) for kind, x, y in points]


if mode == "flops":
    clock = block.findNet("clk")
    scan_enable = block.findBTerm("scan_en")
    if clock is None or scan_enable is None or scan_enable.getNet() is None:
        fail("no clk net or scan_en port")
    lines = []
    for group, (kind, x, y) in enumerate(group_points()):
        name = f"spare_{group:03d}"

        # The flop is a sink of clk and takes its place in a chain, so only
        # D is tied here. The tie repair later gives D a tie cell of its own.
        flop = odb.dbInst_create(block, flop_master, f"{name}_{type_name(flop_master)}")
        flop.findITerm("CLK").connect(clock)
        flop.findITerm("SE").connect(scan_enable.getNet())
        tie = odb.dbInst_create(block, tie_master, f"{name}_tie_d")
        net = odb.dbNet_create(block, f"{name}_d")
        tie.findITerm(tie_pin).connect(net)
        flop.findITerm("D").connect(net)
        left, bottom = row_position(x, y, flop_master.getWidth())
        for inst in (flop, tie):
            inst.setLocation(left, bottom)
            inst.setPlacementStatus("PLACED")
        lines.append(f"{name} {kind} {x / session.dbu:.3f} {y / session.dbu:.3f}")
    with open(groups_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"spares: {len(lines)} groups, one {flop_master.getName()} each")
else:
    groups = [line.split() for line in open(groups_file) if line.strip()]
    power, ground = block.findNet("VDD"), block.findNet("VSS")
    if power is None or ground is None:
        fail("no VDD or VSS net")
    created = 0
    for name, kind, x_um, y_um in groups:
        flop = block.findInst(f"{name}_{type_name(flop_master)}")
        if flop is None:
            fail(f"{name} has no flop")
        x, y = centre(flop)

        # Gates in one run beside the flop, west of it when the flop is
        # near the east edge
        ties = math.ceil(sum(len([t for t in m.getMTerms() if t.getIoType() == "INPUT" and t.getSigType() == "SIGNAL"])
                             for m in gate_masters) / tie_fanout)
        width = sum(m.getWidth() for m in gate_masters) + ties * tie_master.getWidth()
        left = flop.getBBox().xMax()
        if left + width > core.xMax():
            left = flop.getBBox().xMin() - width
        left, bottom = row_position(left + width // 2, y, width)

        # Inputs share a few tie cells, and every spare, tie and tie net is
        # dont_touch, so that no later repair sizes, removes or reconnects it.
        inputs = []
        cells = []
        for master in gate_masters:
            gate = odb.dbInst_create(block, master, f"{name}_{type_name(master)}")
            inputs += [term for term in gate.getITerms()
                       if term.getMTerm().getIoType() == "INPUT" and term.getMTerm().getSigType() == "SIGNAL"]
            cells.append(gate)
        for index in range(ties):
            tie = odb.dbInst_create(block, tie_master, f"{name}_tie_{index}")
            net = odb.dbNet_create(block, f"{name}_low_{index}")
            tie.findITerm(tie_pin).connect(net)
            for term in inputs[index * tie_fanout:(index + 1) * tie_fanout]:
                term.connect(net)
            net.setDoNotTouch(True)
            cells.append(tie)
        # global_connect passes over dont_touch cells, so their supplies are
        # joined here.
        for cell in cells:
            for term in cell.getITerms():
                supply = {"POWER": power, "GROUND": ground}.get(term.getMTerm().getSigType())
                if supply is not None:
                    term.connect(supply)
            cell.setLocation(left, bottom)
            cell.setPlacementStatus("PLACED")
            cell.setDoNotTouch(True)
            left += cell.getMaster().getWidth()
            created += 1
    print(f"spares: {len(gate_masters)} gates in each of {len(groups)} groups, {created} cells with their ties")
session.write(target)
