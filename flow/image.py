"""Small PNG of the placed block: cell density in grey, macros green, pins red."""
import struct
import sys
import zlib

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

width = 600
scale = die.dx() / width
height = int(die.dy() / scale) + 1
used = [[0.0] * width for _ in range(height)]
colour = [[None] * width for _ in range(height)]


def pixels(box):
    x0, x1 = int((box.xMin() - die.xMin()) / scale), int((box.xMax() - die.xMin()) / scale)
    y0, y1 = int((box.yMin() - die.yMin()) / scale), int((box.yMax() - die.yMin()) / scale)
    return range(max(0, x0), min(width, x1 + 1)), range(max(0, y0), min(height, y1 + 1))


# Cell area per pixel
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        xs, ys = pixels(box)
        for y in ys:
            for x in xs:
                colour[y][x] = (150, 220, 120)
        continue
    x = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / scale))
    y = min(height - 1, int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / scale))
    used[y][x] += box.getDX() * box.getDY() / (scale * scale)

# Pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            xs, ys = pixels(box)
            for y in ys:
                for x in xs:
                    colour[y][x] = (230, 60, 60)

# Density over 4 x 4 pixel tiles reads better than single pixels
tile = 4
density = [[0.0] * width for _ in range(height)]
for ty in range(0, height, tile):
    for tx in range(0, width, tile):
        cells = [(y, x) for y in range(ty, min(height, ty + tile)) for x in range(tx, min(width, tx + tile))]
        value = sum(used[y][x] for y, x in cells) / len(cells)
        for y, x in cells:
            density[y][x] = value

core = block.getCoreArea()
rows = []
for y in reversed(range(height)):
    row = bytearray([0])
    for x in range(width):
        if colour[y][x] is not None:
            row += bytes(colour[y][x])
            continue
        dbx = die.xMin() + x * scale
        dby = die.yMin() + y * scale
        inside = core.xMin() <= dbx <= core.xMax() and core.yMin() <= dby <= core.yMax()
        level = int(40 + 200 * min(1.0, density[y][x])) if inside else 0
        row += bytes((level, level, level))
    rows.append(bytes(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    file.write(chunk(b"IEND", b""))
print(f"image: {width} x {height} px, {scale / block.getDbUnitsPerMicron():.3f} um a pixel")
