"""PNG of the placed block, cells coloured by unit, regions outlined, with a legend."""
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()

# Units and colours
LANE_COLOURS = [(60, 110, 230), (235, 140, 30), (40, 175, 90), (200, 60, 200), (150, 110, 60), (170, 170, 250)]
PORT_UNITS = {"u_in_port": ("in port", (230, 60, 60)),
              "u_flow": ("flow", (245, 220, 40)),
              "u_out_port": ("out port", (0, 205, 215))}
CLOCK_GATES = ("clock gates", (255, 255, 255))
SPARES = ("spare groups", (255, 120, 200))
OTHER = ("other", (120, 120, 120))
MACRO_EDGE = (200, 200, 200)
PIN = (255, 0, 0)


def plain(name):
    return name.replace("\\", "")


def named_unit(inst):
    name = plain(inst.getName())
    match = re.match(r"u_lane\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    prefix = name.split(".")[0]
    if prefix in PORT_UNITS and "." in name:
        return PORT_UNITS[prefix][0]
    # Port registers sit in the top level and are named after their ports.
    if "." not in name and re.match(r"in_\w+(\[\d+\])?\$", name):
        return "in port"
    if "." not in name and re.match(r"out_\w+(\[\d+\])?\$", name):
        return "out port"
    return None


# Named cells
skip = re.compile(r"^(TAPCELL|FILLER|DECAP)")
cells = []
macros = []
unit = {}
spare_groups = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if skip.match(master.getName()):
        continue
    cells.append(inst)
    if plain(inst.getName()).startswith("spare_"):
        unit[inst.getName()] = SPARES[0]
        group = plain(inst.getName()).split("_")[1]
        spare_groups[group].append(inst.getBBox())
    elif master.getName().startswith("ICG"):
        unit[inst.getName()] = CLOCK_GATES[0]
    else:
        found = named_unit(inst)
        if found is not None:
            unit[inst.getName()] = found

# Unnamed cells
# Flat synthesis names only registers after their module, so the gates and
# repair buffers between them take the unit that most of their neighbours
# have, spread outward from the registers over nets of small fan-out. Clock,
# reset and enable nets are too wide to say anything and are left out.
neighbours = defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    names = [term.getInst().getName() for term in net.getITerms()
             if not term.getInst().getMaster().isBlock()]
    if 2 <= len(names) <= 16:
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
open_cells = [inst.getName() for inst in cells if inst.getName() not in unit]
rounds = 0
while open_cells:
    rounds += 1
    found = {}
    for name in open_cells:
        votes = Counter(unit[other] for other in neighbours[name]
                        if other in unit and unit[other] not in (CLOCK_GATES[0], SPARES[0]))
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    open_cells = [name for name in open_cells if name not in found]
for name in open_cells:
    unit[name] = OTHER[0]

lanes = sorted({int(value.split()[1]) for value in unit.values() if value.startswith("lane ")})
legend = [(f"lane {lane}", LANE_COLOURS[lane % len(LANE_COLOURS)]) for lane in lanes]
legend += list(PORT_UNITS.values()) + [CLOCK_GATES, OTHER]
if spare_groups:
    legend.append(SPARES)
colours = dict(legend)

# Cell area per pixel and unit
width = 800
scale = die.dx() / width
height = int(die.dy() / scale) + 1
area = [[defaultdict(float) for _ in range(width)] for _ in range(height)]
boxes = defaultdict(list)
for inst in cells:
    box = inst.getBBox()
    x = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / scale))
    y = min(height - 1, int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / scale))
    name = unit[inst.getName()]
    area[y][x][name] += box.getDX() * box.getDY() / (scale * scale)
    boxes[name].append((box.xMin() + box.xMax()) / 2)

# Colour of each 3 x 3 pixel tile: its largest unit, brighter where denser
tile = 3
image = [[(0, 0, 0)] * width for _ in range(height)]
for ty in range(0, height, tile):
    for tx in range(0, width, tile):
        spots = [(y, x) for y in range(ty, min(height, ty + tile)) for x in range(tx, min(width, tx + tile))]
        total = defaultdict(float)
        for y, x in spots:
            for name, value in area[y][x].items():
                total[name] += value
        dbx = die.xMin() + (tx + tile / 2) * scale
        dby = die.yMin() + (ty + tile / 2) * scale
        inside = core.xMin() <= dbx <= core.xMax() and core.yMin() <= dby <= core.yMax()
        if total:
            name = max(total, key=total.get)
            level = 0.35 + 0.65 * min(1.0, sum(total.values()) / len(spots))
            pixel = tuple(int(channel * level) for channel in colours[name])
        else:
            pixel = (28, 28, 28) if inside else (0, 0, 0)
        for y, x in spots:
            image[y][x] = pixel


def paint(box, colour, outline=None):
    x0, x1 = int((box.xMin() - die.xMin()) / scale), int((box.xMax() - die.xMin()) / scale)
    y0, y1 = int((box.yMin() - die.yMin()) / scale), int((box.yMax() - die.yMin()) / scale)
    for y in range(max(0, y0), min(height, y1 + 1)):
        for x in range(max(0, x0), min(width, x1 + 1)):
            edge = x in (x0, x1) or y in (y0, y1) or x in (x0 + 1, x1 - 1) or y in (y0 + 1, y1 - 1)
            if outline and edge:
                image[y][x] = outline
            elif colour is not None:
                image[y][x] = colour


# Macros in a pale shade of their lane's colour
for inst in macros:
    match = re.match(r"u_lane\[(\d+)\]\.", plain(inst.getName()))
    lane = colours.get(f"lane {match.group(1)}", OTHER[1]) if match else OTHER[1]
    paint(inst.getBBox(), tuple(96 + channel // 3 for channel in lane), MACRO_EDGE)

# Regions
REGION_EDGE = (255, 255, 255)
for region in block.getRegions():
    for box in region.getBoundaries():
        paint(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), None, REGION_EDGE)

# Pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            paint(box, PIN)

# Spare groups as rings around their cells
ring = 3 * dbu
for boxes_of_group in spare_groups.values():
    x0 = min(box.xMin() for box in boxes_of_group) - ring
    y0 = min(box.yMin() for box in boxes_of_group) - ring
    x1 = max(box.xMax() for box in boxes_of_group) + ring
    y1 = max(box.yMax() for box in boxes_of_group) + ring
    paint(odb.Rect(int(x0), int(y0), int(x1), int(y1)), None, SPARES[1])

# Legend
# 5 x 7 glyphs, top row first
GLYPHS = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    " ": ["00000"] * 7,
}
entries = legend + [("sram", tuple(96 + channel // 3 for channel in LANE_COLOURS[0])), ("pins", PIN)]
if block.getRegions():
    entries.append(("regions", REGION_EDGE))
columns = 4
pitch = width // columns
zoom = 2
line = 9 * zoom + 6
strip = [[(0, 0, 0)] * width for _ in range(line * ((len(entries) + columns - 1) // columns) + 6)]


def text(x, y, words):
    for character in words.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(zoom):
                        for dx in range(zoom):
                            strip[y + row * zoom + dy][x + column * zoom + dx] = (235, 235, 235)
        x += 6 * zoom


for index, (name, colour) in enumerate(entries):
    x = 8 + (index % columns) * pitch
    y = 6 + (index // columns) * line
    for dy in range(7 * zoom):
        for dx in range(7 * zoom):
            strip[y + dy][x + dx] = colour
    text(x + 10 * zoom, y, name)

# PNG, north up
rows = []
for y in reversed(range(height)):
    rows.append(b"\x00" + b"".join(bytes(pixel) for pixel in image[y]))
for y in range(len(strip)):
    rows.append(b"\x00" + b"".join(bytes(pixel) for pixel in strip[y]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    file.write(chunk(b"IEND", b""))
print(f"image: {width} x {len(rows)} px, {scale / dbu:.3f} um a pixel")

# Where each unit sits, west to east
print(f"units of {len(cells)} cells, {len(cells) - len(open_cells)} named or reached in {rounds} rounds")
for name, _ in legend:
    xs = sorted(boxes[name])
    if xs:
        tenth, middle, ninetieth = (xs[int(share * (len(xs) - 1))] for share in (0.1, 0.5, 0.9))
        print(f"{name:12s} {len(xs):7d} cells, x at 10/50/90%: "
              f"{(tenth - core.xMin()) / dbu:7.1f} {(middle - core.xMin()) / dbu:7.1f} {(ninetieth - core.xMin()) / dbu:7.1f} um")
