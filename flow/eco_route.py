"""Routes an ECO's touched nets in a scratch session from the DEF, every other net held as special wiring."""
import os
import sys

import odb
from openroad import Design, Tech

source, eco_list, scratch_def, target, out_dir = sys.argv[1:6]
keepout_path = sys.argv[6] if len(sys.argv) > 6 else None
touched = []
with open(eco_list) as listing:
    for line in listing:
        words = line.split()
        if words and words[0] == "net":
            touched.append(words[1])
if not touched:
    print(f"ERROR: {eco_list} names no net to route", file=sys.stderr)
    sys.exit(1)

# The router crashes on a held net read from the .odb, so the scratch
# session starts from the DEF.
patched = odb.dbDatabase.create()
odb.read_db(patched, source)
odb.write_def(patched.getChip().getBlock(), scratch_def)

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.evalTclString("source flow/backend.tcl")
design.evalTclString(f"read_def {scratch_def}")
block = design.getBlock()

# Held nets: each wire's shapes become special wiring in place, which the
# router keeps as it is and routes around
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held as {shapes} special shapes, {len(touched)} nets to route")

for name in touched:
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is not None:
        print(f"ERROR: touched net {name} is missing, special or still wired", file=sys.stderr)
        sys.exit(1)

design.evalTclString("source flow/rc.tcl")

# Keepouts from an earlier attempt: the router keeps only the plain spacing
# to special wiring, so a corner rule that it passes over there (the 20 nm
# corner-to-corner spacing of M2 and M3) comes back as a DRC marker, and the
# next attempt routes around an obstruction over it
layers = block.getDataBase().getTech()
units = block.getDbUnitsPerMicron()
keepouts = 0
if keepout_path and os.path.exists(keepout_path):
    with open(keepout_path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0] != "keepout":
                continue
            layer = layers.findLayer(words[1])
            box = [int(round(float(word) * units)) for word in words[2:6]]
            if layer is None:
                print(f"ERROR: keepout on unknown layer {words[1]}", file=sys.stderr)
                sys.exit(1)
            odb.dbObstruction_create(block, layer, *box)
            keepouts += 1
print(f"eco_route: {keepouts} keepouts")

design.evalTclString(f"global_route -congestion_iterations 50 -congestion_report_file {out_dir}/eco_congestion.rpt -verbose")
design.evalTclString(f"detailed_route -output_drc {out_dir}/drc.rpt -droute_end_iter $route_end_iteration -verbose 1")
for name in touched:
    if block.findNet(name).getWire() is None:
        print(f"ERROR: touched net {name} has no wire after routing", file=sys.stderr)
        sys.exit(1)
design.writeDb(target)
