"""Small PNG of the routed block: signal wire density in grey, clock nets orange, macros green."""
import struct
import sys
import zlib

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
width = 640
scale = die.dx() / width
height = int(die.dy() / scale) + 1

wire = [[0.0] * width for _ in range(height)]
clock = [[False] * width for _ in range(height)]
colour = [[None] * width for _ in range(height)]


def pixel(x, y):
    return min(height - 1, max(0, int((y - die.yMin()) / scale))), min(width - 1, max(0, int((x - die.xMin()) / scale)))


# Wire length per pixel, from each segment's sampled points
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    is_clock = net.getSigType() == "CLOCK"
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            box = shape.getBox()
            length = max(box.dx(), box.dy())
            steps = max(1, int(length / scale))
            for step in range(steps + 1):
                x = box.xMin() + (box.dx() * step) // steps
                y = box.yMin() + (box.dy() * step) // steps
                row, column = pixel(x, y)
                wire[row][column] += length / (steps + 1) / scale
                if is_clock:
                    clock[row][column] = True

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        row0, column0 = pixel(box.xMin(), box.yMin())
        row1, column1 = pixel(box.xMax(), box.yMax())
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                colour[row][column] = (150, 220, 120)

peak = sorted(value for line in wire for value in line)[int(0.99 * width * height)] or 1.0
rows = []
for row in reversed(range(height)):
    data = bytearray([0])
    for column in range(width):
        if colour[row][column] is not None:
            data += bytes(colour[row][column])
        elif clock[row][column]:
            data += bytes((240, 150, 40))
        else:
            # Eight grey levels keep the file small.
            level = 36 * int(7 * min(1.0, wire[row][column] / peak) + 0.5)
            data += bytes((level, level, level))
    rows.append(bytes(data))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    file.write(chunk(b"IEND", b""))
print(f"image: {width} x {height} px, {scale / block.getDbUnitsPerMicron():.3f} um a pixel")
