# usage: openroad -python -exit tests/cases/checks/spares_db.py SOURCE.odb TARGET.odb
"""Spare cells for the stage slack check, added to a good database, with one tied flop that is no spare."""
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
masters = block.getDataBase()
core = block.getCoreArea()


def add(master, name):
    inst = odb.dbInst_create(block, masters.findMaster(master), name)
    inst.setLocation(core.xMin() + 2000, core.yMin() + 2000)
    inst.setPlacementStatus("PLACED")
    return inst


def tie(master, name, port):
    net = odb.dbNet_create(block, f"{name}_net")
    add(master, name).findITerm(port).connect(net)
    return net


def flop(name, data):
    inst = add("SDFHx1_ASAP7_75t_L", name)
    inst.findITerm("D").connect(data)
    inst.findITerm("SI").connect(low)
    inst.findITerm("SE").connect(block.findBTerm("scan_en").getNet())
    inst.findITerm("CLK").connect(block.findBTerm("clk").getNet())


# Spare group as the next release places it
low = tie("TIELOx1_ASAP7_75t_L", "spare_0_tielo", "L")
high = tie("TIEHIx1_ASAP7_75t_L", "spare_0_tiehi", "H")
flop("spare_0_sdfh", low)
gate = add("NAND2xp5_ASAP7_75t_L", "spare_0_nand2")
gate.findITerm("A").connect(low)
gate.findITerm("B").connect(high)

# A tied flop with neither a spare name nor a synthesis name
flop("held_sdfh", high)
print("added spare_0_sdfh, spare_0_nand2 and held_sdfh with D tied high")
design.writeDb(target)
