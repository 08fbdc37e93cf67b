"""Stitch the scan flops into balanced chains by place, scan_in[i] to scan_out[i]."""
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from flowdb import Session, fail

source, target, report = sys.argv[1], sys.argv[2], sys.argv[3]
session = Session(source)
block = session.block
chains = int(session.number("scan_chains"))
sync_pattern = session.setting("sync_pattern")
row_height = block.getRows()[0].getSite().getHeight()
band = 4 * row_height

flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH")
         and not fnmatch.fnmatchcase(inst.getName(), sync_pattern)]
if len(flops) < chains:
    fail(f"only {len(flops)} scan flops")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def serpentine(group, upward):
    # Bands a few rows high, taken south to north (or back), each band
    # crossed in alternate directions
    def key(inst):
        x, y = centre(inst)
        level = y // band
        if not upward:
            level = -level
        return (level, x if level % 2 == 0 else -x)
    return sorted(group, key=key)


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        fail(f"port {name} is not in the netlist")
    return term


# Chains by place
# Flops are dealt west to east into equal shares. Each chain climbs the
# west half of its share and comes down the east half, so both of its ends
# are on the south edge beside its pins.
flops.sort(key=lambda inst: (centre(inst)[0], centre(inst)[1]))
orders = []
for chain in range(chains):
    share = flops[len(flops) * chain // chains: len(flops) * (chain + 1) // chains]
    share.sort(key=lambda inst: centre(inst)[0])
    half = len(share) // 2
    orders.append(serpentine(share[:half], True) + serpentine(share[half:], False))

buffer_master = session.master(session.setting("port_buffer"))
lines = []
for chain, order in enumerate(orders):
    scan_in = port_net(f"scan_in[{chain}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{chain}]")
        scan_in.connect(net)
    for flop in order:
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{flop.getName()}_QN")
            flop.findITerm("QN").connect(net)

    # The RTL ties scan_out low. The tie goes, and a port buffer drives the
    # pin from the last flop.
    scan_out = port_net(f"scan_out[{chain}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None and not old.getBTerms():
        loads = [term for term in old.getITerms() if term.isInputSignal()]
        if not loads:
            for term in list(old.getITerms()):
                inst = term.getInst()
                if inst.getMaster().getName().startswith("TIE") and len([t for t in inst.getITerms() if t.isOutputSignal()]) == 1:
                    odb.dbInst_destroy(inst)
            odb.dbNet_destroy(old)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
    buffer.findITerm("A").connect(net)
    driven = odb.dbNet_create(block, f"scan_out_{chain}")
    buffer.findITerm("Y").connect(driven)
    scan_out.connect(driven)
    pin = scan_out.getBPins()[0].getBBox()
    core = block.getCoreArea()
    buffer.setLocation(max(core.xMin(), min(pin.xMin(), core.xMax() - buffer_master.getWidth())), core.yMin())
    buffer.setPlacementStatus("PLACED")
    lines.append(f"chain {chain}: {len(order)} flops, {order[0].getName()} ... {order[-1].getName()}")

lengths = [len(order) for order in orders]
with open(report, "w") as file:
    file.write(f"scan chains: {chains}, flops: {len(flops)}, length {min(lengths)} to {max(lengths)}\n")
    file.write("\n".join(lines) + "\n")
    for chain, order in enumerate(orders):
        file.write(f"\n[chain {chain}] scan_in[{chain}] -> scan_out[{chain}]\n")
        file.write("\n".join(flop.getName() for flop in order) + "\n")
print(f"stitch: {chains} chains, {len(flops)} flops, length {min(lengths)} to {max(lengths)}")
session.write(target)
