"""Place the history SRAMs along the north core edge, two to a lane column."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from flowdb import Session, fail, snap_down, snap_up

source, target = sys.argv[1], sys.argv[2]
session = Session(source)
block = session.block
macro_master = session.setting("macro_master")
lanes = int(session.number("lanes"))
halo = session.um(session.number("macro_halo"))

# Macros by lane
# The lane index is the first number after "lane" in the instance name, and
# within a lane the macros go west to east in name order (bank 0 holds the
# first 32 window positions).
by_lane = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != macro_master:
        continue
    match = re.search(r"lane\D*?(\d+)", inst.getName())
    if match is None:
        fail(f"macro {inst.getName()} names no lane")
    by_lane.setdefault(int(match.group(1)), []).append(inst)
if sorted(by_lane) != list(range(lanes)):
    fail(f"macros found for lanes {sorted(by_lane)}, expected 0 to {lanes - 1}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


core = block.getCoreArea()
site = block.getRows()[0].getSite().getWidth()
columns = {}
for region in block.getRegions():
    match = re.fullmatch(r"lane(\d+)", region.getName())
    if match:
        boxes = list(region.getBoundaries())
        columns[int(match.group(1))] = (boxes[0].xMin(), boxes[0].xMax())
if sorted(columns) != list(range(lanes)):
    fail(f"lane regions found for lanes {sorted(columns)}, expected 0 to {lanes - 1}")


def place(inst, x, orient):
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    y = core.yMax() - box.getDY()
    inst.setLocation(x - box.xMin(), y - box.yMin())
    inst.setPlacementStatus("FIRM")


# West macro mirrored with its pins facing east, east macro unrotated with
# its pins facing west, both flush with the north core edge
placed = []
for lane in range(lanes):
    pair = sorted(by_lane[lane], key=lambda inst: natural(inst.getName()))
    if len(pair) != 2:
        fail(f"lane {lane} has {len(pair)} macros, expected 2")
    west, east = pair
    left, right = columns[lane]
    width = west.getMaster().getWidth()
    place(west, core.xMin() + snap_up(left - core.xMin(), site), "MY")
    place(east, core.xMin() + snap_down(right - width - core.xMin(), site), "R0")
    placed += [west, east]
    print(f"lane {lane}: {west.getName()} MY at {west.getBBox().xMin() / session.dbu:.3f}, "
          f"{east.getName()} R0 at {east.getBBox().xMin() / session.dbu:.3f}")

# Keep-outs
# Each macro gets a halo of placement blockage. Where two lanes' macros stand
# back to back, the sliver between them is blocked too, so that no cell is
# legalized into a gap that no tap reaches.
for inst in placed:
    box = inst.getBBox()
    odb.dbBlockage_create(block,
                          max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
for lane in range(lanes - 1):
    east = placed[2 * lane + 1].getBBox()
    west = placed[2 * lane + 2].getBBox()
    odb.dbBlockage_create(block, east.xMax(), max(core.yMin(), east.yMin() - halo),
                          west.xMin(), core.yMax())
    print(f"gap between lanes {lane} and {lane + 1}: {(west.xMin() - east.xMax()) / session.dbu:.3f} um")

session.write(target)
