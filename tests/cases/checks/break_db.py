# usage: openroad -python -exit tests/cases/checks/break_db.py scan|utilization|spare_missing|spare_unplaced|spare_enable SOURCE.odb TARGET.odb
"""Bad databases for the scan, utilization and spare checks, made from a good one."""
import re
import sys

import odb
from openroad import Design, Tech

kind, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


if kind == "scan":
    # Chain 3 skips one flop: 100 flops back from scan_out, a flop's SI is
    # moved to the net ahead of its upstream neighbour.
    net = block.findBTerm("scan_out[3]").getNet()
    flops = []
    while len(flops) < 102:
        inst = driver(net).getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        else:
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
    si = flops[99].findITerm("SI")
    skipped_net = flops[100].findITerm("SI").getNet()
    si.disconnect()
    si.connect(skipped_net)
    print(f"chain 3: {flops[99].getName()} SI moved past {flops[100].getName()}")
elif kind == "utilization":
    # Unplaced buffers worth 3 points of the core
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    master = block.getDataBase().findMaster("BUFx2_ASAP7_75t_L")
    area = master.getWidth() * master.getHeight()
    count = int(0.03 * core.dx() * core.dy() / area) + 1
    for index in range(count):
        odb.dbInst_create(block, master, f"extra_buffer_{index}")
    print(f"added {count} BUFx2 cells ({count * area / dbu ** 2:.1f} um2)")
elif kind == "spare_missing":
    # Group 40 loses its AOI22
    inst = block.findInst("spare_040_aoi22x1")
    if inst is None:
        sys.exit("break_db: no spare_040_aoi22x1")
    # odb refuses to destroy a dont_touch instance or to take it off a
    # dont_touch net
    inst.setDoNotTouch(False)
    for term in inst.getITerms():
        if term.getNet() is not None:
            term.getNet().setDoNotTouch(False)
    odb.dbInst_destroy(inst)
    print("spare_040_aoi22x1 removed")
elif kind == "spare_unplaced":
    # One spare gate of group 7 left unplaced
    inst = block.findInst("spare_007_nor2x1")
    if inst is None:
        sys.exit("break_db: no spare_007_nor2x1")
    inst.setPlacementStatus("NONE")
    print("spare_007_nor2x1 unplaced")
elif kind == "spare_enable":
    # Spare flop of group 5 with its enable on the D tie
    inst = block.findInst("spare_005_sdfhx1")
    if inst is None:
        sys.exit("break_db: no spare_005_sdfhx1")
    tie = inst.findITerm("D").getNet()
    inst.findITerm("SE").disconnect()
    inst.findITerm("SE").connect(tie)
    print("spare_005_sdfhx1 SE tied")
else:
    sys.exit(f"break_db: unknown kind {kind}")
design.writeDb(target)
