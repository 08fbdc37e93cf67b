"""Swap every flop but the reset synchronizer for its SDFH scan twin."""
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from flowdb import Session, fail

source, target = sys.argv[1], sys.argv[2]
session = Session(source)
block = session.block
sync_pattern = session.setting("sync_pattern")

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    fail("port scan_en has no net")
scan_enable_net = scan_enable.getNet()

plain_flop = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
swapped = 0
kept = []
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    match = plain_flop.match(master)
    if match is None:
        if master.startswith("DFF") or master.startswith("SDF"):
            kept.append((inst.getName(), master))
        continue
    name = inst.getName()
    if fnmatch.fnmatchcase(name, sync_pattern):
        kept.append((name, master))
        continue
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    scan_master = session.master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, name)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            flop.findITerm(pin).connect(nets[pin])
    flop.findITerm("SE").connect(scan_enable_net)
    # SI follows the flop's own QN until the chains are stitched after
    # placement, so that no temporary net pulls the flops together.
    if nets.get("QN") is None:
        fail(f"{name} has no QN net")
    flop.findITerm("SI").connect(nets["QN"])
    swapped += 1

print(f"scan swap: {swapped} flops to SDFH, {len(kept)} kept")
for name, master in kept:
    print(f"  kept {name} ({master})")
sync_kept = [name for name, _ in kept if fnmatch.fnmatchcase(name, sync_pattern)]
if len(sync_kept) != 2:
    fail(f"expected the two synchronizer flops ({sync_pattern}) to stay plain, found {len(sync_kept)}")
if len(kept) != len(sync_kept):
    fail("flops other than the synchronizer have no scan twin")
session.write(target)
