"""Splices the scratch session's wiring of an ECO's touched nets into the patched database."""
import sys

import odb

patched_path, scratch_path, eco_list, target, area_path = sys.argv[1:6]


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


touched = []
with open(eco_list) as listing:
    for line in listing:
        words = line.split()
        if words and words[0] == "net":
            touched.append(words[1])

patched = odb.dbDatabase.create()
odb.read_db(patched, patched_path)
scratch = odb.dbDatabase.create()
odb.read_db(scratch, scratch_path)
block = patched.getChip().getBlock()
scratch_block = scratch.getChip().getBlock()
tech = patched.getTech()


def layer(found):
    return tech.findLayer(found.getName())


def block_via(found):
    # The router may make vias of its own; they are copied with their rows
    # and cuts, or with their boxes
    via = block.findVia(found.getName())
    if via is not None:
        return via
    via = odb.dbVia_create(block, found.getName())
    if found.hasParams():
        via.setViaParams(found.getViaParams())
    else:
        for box in found.getBoxes():
            odb.dbBox_create(via, layer(box.getTechLayer()), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


copied = 0
box = None
new_shapes = []
for name in touched:
    net = block.findNet(name)
    source = scratch_block.findNet(name)
    if net is None or source is None or source.getWire() is None:
        fail(f"touched net {name} is missing from a database or has no wire in the scratch session")
    if net.getWire() is not None:
        fail(f"touched net {name} is still wired in {patched_path}")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    junction = {}
    current_layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            current_layer = layer(decoder.getLayer())
            encoder.newPath(current_layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.JUNCTION:
            current_layer = layer(decoder.getLayer())
            encoder.newPath(junction[decoder.getJunctionValue()], decoder.getWireType())
        elif op == odb.dbWireDecoder.SHORT:
            current_layer = layer(decoder.getLayer())
            encoder.newPathShort(junction[decoder.getJunctionValue()], current_layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.VWIRE:
            current_layer = layer(decoder.getLayer())
            encoder.newPathVirtualWire(junction[decoder.getJunctionValue()], current_layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junction[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junction[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == odb.dbWireDecoder.TECH_VIA:
            junction[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            junction[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif op == odb.dbWireDecoder.RECT:
            # getRect has no Python binding, so the four offsets are read
            # from the wire's own data, where the opcode and its three
            # operands stand
            at = decoder.getJunctionId()
            data = source.getWire()
            if any(data.getOpcode(at + index) != 11 for index in (1, 2, 3)):
                fail(f"net {name}: patch at {at} is not followed by three operands")
            encoder.addRect(*(data.getData(at + index) for index in range(4)))
        elif op == odb.dbWireDecoder.ITERM:
            term = decoder.getITerm()
            inst = block.findInst(term.getInst().getName())
            encoder.addITerm(inst.findITerm(term.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {name}: wire opcode {op} is not handled")
    encoder.end()
    copied += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            edge = piece.shape.getBox()
            edges = (edge.xMin(), edge.yMin(), edge.xMax(), edge.yMax())
            shape = piece.shape
            kind = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else shape.getTechLayer().getName()
            new_shapes.append((kind, edges))
            box = edges if box is None else (min(box[0], edges[0]), min(box[1], edges[1]),
                                             max(box[2], edges[2]), max(box[3], edges[3]))

# The ECO's area, the new wires with 2 um all round, for the area DRC
units = block.getDbUnitsPerMicron()
with open(area_path, "w") as out:
    out.write("# area %.3f %.3f %.3f %.3f\n" % (box[0] / units - 2, box[1] / units - 2, box[2] / units + 2, box[3] / units + 2))
    for kind, edges in new_shapes:
        out.write("shape %s %.3f %.3f %.3f %.3f\n" % (kind, *(edge / units for edge in edges)))

# Every other net keeps the wire it had
odb.write_db(patched, target)
print(f"eco_splice: wiring of {copied} nets spliced into {target}")
