"""Place the block's pins: links on the west and east edges, clock and test on the south."""
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flowdb import Session, fail

source, target = sys.argv[1], sys.argv[2]
session = Session(source)
block = session.block
die = block.getDieArea()
tech = session.db.getTech()


def port(name):
    if block.findBTerm(name) is None:
        fail(f"port {name} is not in the netlist")
    return name


def bus(name):
    bits = []
    while block.findBTerm(f"{name}[{len(bits)}]") is not None:
        bits.append(f"{name}[{len(bits)}]")
    if not bits:
        fail(f"bus {name} is not in the netlist")
    return bits


def nearest_track(layer, value, vertical):
    grid = block.findTrackGrid(tech.findLayer(layer))
    tracks = grid.getGridX() if vertical else grid.getGridY()
    index = min(max(bisect.bisect_left(tracks, value), 1), len(tracks) - 1)
    return min(tracks[index - 1], tracks[index], key=lambda track: abs(track - value))


def place(name, layer, x, y, vertical):
    width = tech.findLayer(layer).getWidth() / session.dbu
    length = 0.12
    size = f"{width} {length}" if vertical else f"{length} {width}"
    session.tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / session.dbu} {y / session.dbu}}} "
                f"-pin_size {{{size}}} -force_to_die_boundary")


def edge(names, layers, x, pitch):
    # Bits go south to north in order, centred on the edge, alternating layers.
    middle = (die.yMin() + die.yMax()) / 2
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        y = nearest_track(layer, middle + (index - (len(names) - 1) / 2) * pitch, False)
        place(name, layer, x, y, False)


pitch = session.um(session.number("edge_pin_pitch"))

# West link
west = [port("in_valid")] + bus("in_data") + [port("in_credit")]
edge(west, session.words("west_pin_layers"), die.xMin(), pitch)

# East link
east = [port("out_valid")] + bus("out_data") + [port("out_credit")]
edge(east, session.words("east_pin_layers"), die.xMax(), pitch)

# South edge
# The clock sits in the middle with the reset and scan enable beside it.
# Chain i runs in the i-th eighth of the block from west to east, so its
# scan_in and scan_out sit under the middle of that eighth.
layer_a, layer_b = session.words("south_pin_layers")
south_pitch = session.um(session.number("south_pin_pitch"))
core = block.getCoreArea()
middle = (die.xMin() + die.xMax()) // 2
south = [
    ("clk", layer_b, middle),
    ("rst_n", layer_a, middle - south_pitch),
    ("scan_en", layer_a, middle + south_pitch),
]
scan_in = bus("scan_in")
scan_out = bus("scan_out")
chains = int(session.number("scan_chains"))
if len(scan_in) != chains or len(scan_out) != chains:
    fail(f"expected {chains} scan inputs and outputs")
for chain in range(chains):
    centre = core.xMin() + (2 * chain + 1) * core.dx() // (2 * chains)
    south.append((scan_in[chain], layer_a, centre - south_pitch // 2))
    south.append((scan_out[chain], layer_b, centre + south_pitch // 2))
for name, layer, x in south:
    place(port(name), layer, nearest_track(layer, x, True), die.yMin(), True)

unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    fail(f"pins without a place: {' '.join(unplaced)}")
session.write(target)
