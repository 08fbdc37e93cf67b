"""Hold the floorplan, the placed block and the flow settings to the floorplan and scan targets.

Run under openroad -python from the project root:
    openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb [MOVE.txt]

PLACED may be the placed or the final database. MOVE.txt moves one cell
before the checks (a bad input: "move NAME X_UM").
"""
import fnmatch
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

MACRO = "fakeregfile_128x64"
# three correction lanes, two history SRAMs each
LANES = 3
MACROS = 2 * LANES
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = "M7"
EDGE_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M5", "M7"}
CHAINS = 8
SYNC_PATTERN = "*sync_stage*"
# units by instance name, west to east
REGIONS = ["west", "lane0", "lane1", "lane2", "east"]
UNITS = [(re.compile(r"^(u_in_port|u_flow)\.|^in_"), "west"),
         (re.compile(r"^u_lane\[0\]\."), "lane0"),
         (re.compile(r"^u_lane\[1\]\."), "lane1"),
         (re.compile(r"^u_lane\[2\]\."), "lane2"),
         (re.compile(r"^u_out_port\.|^out_"), "east")]
CLONE = re.compile(r"_clone_?\d+(_inverter)?$")

failures = []
passes = []


def check(condition, message):
    (passes if condition else failures).append(message)
    return condition


def load(path):
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/config.tcl")
    design.readDb(path)
    return tech, design, design.getBlock()


def area(box):
    return box.dx() * box.dy()


floorplan_db = odb.dbDatabase.create()
odb.read_db(floorplan_db, sys.argv[1])
floorplan = floorplan_db.getChip().getBlock()
placed_tech, placed_design, placed = load(sys.argv[2])
dbu = placed.getDbUnitsPerMicron()
if len(sys.argv) > 3:
    words = [word for line in open(sys.argv[3]) if not line.startswith("#") for word in line.split()]
    if len(words) != 3 or words[0] != "move" or placed.findInst(words[1]) is None:
        print(f"FAIL  {sys.argv[3]}: expected 'move NAME X_UM' with a cell of the block")
        sys.exit(1)
    moved = placed.findInst(words[1])
    moved.setLocation(int(float(words[2]) * dbu), moved.getLocation()[1])
    print(f"bad input: {words[1]} moved to x = {words[2]} um")


def setting(name):
    return placed_design.evalTclString(f"set ::{name}")


# Flow settings
check(abs(float(setting("core_utilization")) - UTILIZATION) < 1e-9,
      f"flow sets {UTILIZATION:.0%} starting utilization (core_utilization {setting('core_utilization')})")
check(abs(float(setting("core_aspect")) - 1 / ASPECT) < 1e-9,
      f"flow sets a {ASPECT:g}:1 outline (core_aspect {setting('core_aspect')})")
check(setting("max_routing_layer") == TOP_SIGNAL_LAYER,
      f"signals route up to {TOP_SIGNAL_LAYER} (max_routing_layer {setting('max_routing_layer')})")
check(int(setting("scan_chains")) == CHAINS, f"flow stitches {CHAINS} chains (scan_chains {setting('scan_chains')})")
check(setting("sync_pattern") == SYNC_PATTERN, f"synchronizer flops are found by {SYNC_PATTERN}")
check(int(setting("lanes")) == LANES, f"flow places {LANES} lane columns (lanes {setting('lanes')})")

# Starting utilization, over the scan-swapped netlist with taps and macros
core = floorplan.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
utilization = used / area(core)
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"floorplan utilization {utilization:.1%} within {UTILIZATION_TOLERANCE:.0%} of {UTILIZATION:.0%}")
unswapped = [inst.getName() for inst in floorplan.getInsts()
             if inst.getMaster().getName().startswith("DFFHQN")]
check(not unswapped, f"floorplan netlist is scan-swapped ({len(unswapped)} plain DFFHQN left)")

# Outline
die = placed.getDieArea()
core = placed.getCoreArea()
ratio = die.dx() / die.dy()
check(abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
      f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {ratio:.3f}:1 long west to east")
check(floorplan.getDieArea().dx() == die.dx() and floorplan.getDieArea().dy() == die.dy(),
      "outline unchanged from floorplan to placement")

# Macros
macros = [inst for inst in placed.getInsts() if inst.getMaster().getName() == MACRO]
check(len(macros) == MACROS, f"{len(macros)} {MACRO} macros (expected {MACROS})")
by_lane = {}
for inst in macros:
    match = re.search(r"lane\D*?(\d+)", inst.getName())
    if check(match is not None, f"macro {inst.getName()} names its lane"):
        by_lane.setdefault(int(match.group(1)), []).append(inst)
check(sorted(by_lane) == list(range(LANES)), f"macros in lanes {sorted(by_lane)}")
columns = []
for lane in sorted(by_lane):
    pair = sorted(by_lane[lane], key=lambda inst: inst.getBBox().xMin())
    if not check(len(pair) == 2, f"lane {lane} has two macros"):
        continue
    west, east = pair
    check(west.getOrient() == "MY", f"lane {lane} west macro is MY, pins facing east ({west.getOrient()})")
    check(east.getOrient() == "R0", f"lane {lane} east macro is R0, pins facing west ({east.getOrient()})")
    for inst in pair:
        box = inst.getBBox()
        check(box.yMax() == core.yMax(), f"{inst.getName()} flush with the north core edge")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed")
    columns.append((lane, west.getBBox().xMin(), east.getBBox().xMax()))
check([lane for lane, _, _ in sorted(columns, key=lambda column: column[1])] == sorted(by_lane),
      "lane columns run west to east by lane index")
for (lane, _, right), (_, left, _) in zip(columns, columns[1:]):
    check(right <= left, f"lanes {lane} and {lane + 1} do not overlap")

# Keep-outs in the gaps between back-to-back macros
blockages = [blockage.getBBox() for blockage in placed.getBlockages()]
cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock()]
for lane in range(len(columns) - 1):
    east = sorted(by_lane[lane], key=lambda inst: inst.getBBox().xMin())[1].getBBox()
    west = sorted(by_lane[lane + 1], key=lambda inst: inst.getBBox().xMin())[0].getBBox()
    x0, x1, y0, y1 = east.xMax(), west.xMin(), max(east.yMin(), west.yMin()), core.yMax()
    covered = any(box.xMin() <= x0 and box.xMax() >= x1 and box.yMin() <= y0 and box.yMax() >= y1
                  for box in blockages)
    check(covered, f"gap between lanes {lane} and {lane + 1} ({(x1 - x0) / dbu:.3f} um) is blocked")
    inside = [inst.getName() for inst in cells
              if inst.getBBox().xMin() < x1 and inst.getBBox().xMax() > x0
              and inst.getBBox().yMin() < y1 and inst.getBBox().yMax() > y0]
    check(not inside, f"no cell in the gap between lanes {lane} and {lane + 1} ({len(inside)})")

# Regions
# Every movable cell belongs to a region. A unit member must stand inside its
# unit's region, judged by its name, and a clone inside the region that holds
# most of its loads.
def plain_name(inst):
    return inst.getName().replace("\\", "")


def movable(inst):
    master = inst.getMaster()
    return not (inst.isFixed() or master.isBlock() or master.isFiller() or master.isEndCap()
                or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"))


spans = {}
for region in placed.getRegions():
    boxes = list(region.getBoundaries())
    if check(len(boxes) == 1, f"region {region.getName()} is one box"):
        spans[region.getName()] = boxes[0]
if check(sorted(spans) == sorted(REGIONS), f"regions {' '.join(sorted(spans))}"):
    edges = [(spans[name].xMin(), spans[name].xMax()) for name in REGIONS]
    tiled = edges[0][0] == core.xMin() and edges[-1][1] == core.xMax() and \
        all(high == low for (_, high), (low, _) in zip(edges, edges[1:])) and \
        all(spans[name].yMin() == core.yMin() and spans[name].yMax() == core.yMax() for name in REGIONS)
    check(tiled, "regions tile the core west to east")
    widths = [int(word) for word in setting("region_sites").split()]
    site = placed.getRows()[0].getSite().getWidth()
    check([(high - low) / site for low, high in edges] == widths,
          f"region widths are the flow's {widths} sites")
    for lane in range(LANES):
        box = spans[f"lane{lane}"]
        inside = all(box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()
                     for inst in by_lane.get(lane, []))
        check(inside, f"lane {lane}'s macros stand in its column")

    def region_at(x):
        return next((name for name in REGIONS if spans[name].xMin() <= x < spans[name].xMax()), None)

    def within(inst, name):
        box = inst.getBBox()
        return spans[name].xMin() <= box.xMin() and box.xMax() <= spans[name].xMax()

    def unit_of(inst):
        name = CLONE.sub("", plain_name(inst))
        return next((region for pattern, region in UNITS if pattern.search(name)), None)

    def loads_region(inst):
        votes = Counter()
        for term in inst.getITerms():
            if term.isOutputSignal() and term.getNet() is not None:
                for load in term.getNet().getITerms():
                    if load.isInputSignal():
                        box = load.getInst().getBBox()
                        votes[region_at((box.xMin() + box.xMax()) // 2)] += 1
        return votes.most_common(1)[0][0] if votes else None

    cells = [inst for inst in placed.getInsts() if movable(inst)]
    ungrouped = [plain_name(inst) for inst in cells if inst.getGroup() is None]
    check(not ungrouped, f"every movable cell is in a region ({len(ungrouped)} of {len(cells)} in none: "
          f"{' '.join(ungrouped[:4])})")
    astray = [plain_name(inst) for inst in cells if inst.getGroup() is not None
              and not within(inst, inst.getGroup().getName())]
    check(not astray, f"every cell stands in its own region ({len(astray)} outside: {' '.join(astray[:4])})")
    members = Counter()
    outside = []
    clones = 0
    for inst in cells:
        unit = unit_of(inst)
        if unit is None:
            continue
        if CLONE.search(plain_name(inst)):
            unit = loads_region(inst) or unit
            clones += 1
        members[unit] += 1
        if not within(inst, unit):
            outside.append(f"{plain_name(inst)} (in {region_at(inst.getBBox().xMin())}, belongs in {unit})")
    for line in outside[:20]:
        print(f"outside  {line}")
    check(not outside, f"every unit member inside its region, clones judged by their loads "
          f"({len(outside)} outside of {sum(members.values())}, {clones} clones)")

    # Area and density of each region
    blocked = Counter()
    for name in REGIONS:
        box = spans[name]
        obstacles = [blockage.getBBox() for blockage in placed.getBlockages()] + \
            [inst.getBBox() for inst in placed.getInsts() if inst.getMaster().isBlock()]
        # Halos and macros overlap, so the blocked area is counted row by row.
        # Rows are cut at the macros, so each row height counts once.
        levels = sorted({(row.getBBox().yMin(), row.getBBox().yMax()) for row in placed.getRows()})
        for low_y, high_y in levels:
            spans_blocked = sorted((max(box.xMin(), other.xMin()), min(box.xMax(), other.xMax()))
                                   for other in obstacles
                                   if other.yMin() < high_y and other.yMax() > low_y
                                   and other.xMin() < box.xMax() and other.xMax() > box.xMin())
            covered, reach = 0, box.xMin()
            for low, high in spans_blocked:
                low = max(low, reach)
                if high > low:
                    covered += high - low
                    reach = high
            blocked[name] += covered * (high_y - low_y)
    area = Counter()
    for inst in placed.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().isFiller():
            continue
        box = inst.getBBox()
        name = region_at((box.xMin() + box.xMax()) // 2)
        area[name] += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    for name in REGIONS:
        free = spans[name].getDX() * spans[name].getDY() - blocked[name]
        print(f"region {name:6} {spans[name].getDX() / dbu:7.3f} um wide, {members[name]:6d} unit members, "
              f"cells {area[name] / dbu ** 2:8.1f} um2, density {area[name] / free:.1%} of its free area")

# Pins
def pin(name):
    term = placed.findBTerm(name)
    if term is None or not term.getBPins():
        return None
    boxes = term.getBPins()[0].getBoxes()
    return boxes[0] if boxes else None


def side(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


expected = {"in_": ("west", EDGE_LAYERS), "out_": ("east", EDGE_LAYERS),
            "clk": ("south", SOUTH_LAYERS), "rst_n": ("south", SOUTH_LAYERS), "scan_": ("south", SOUTH_LAYERS)}
wrong = []
for term in placed.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin(term.getName())
    rule = next((value for prefix, value in expected.items() if term.getName().startswith(prefix)), None)
    if box is None or rule is None or side(box) != rule[0] or box.getTechLayer().getName() not in rule[1]:
        wrong.append(term.getName())
check(not wrong, f"signal pins on their edges and layers ({len(wrong)} wrong: {' '.join(wrong[:6])})")
for bus, axis in (("in_data", 1), ("out_data", 1)):
    spots = [pin(f"{bus}[{bit}]") for bit in range(130)]
    if check(all(spots), f"{bus} has 130 placed pins"):
        centres = [(box.yMin() + box.yMax()) // 2 for box in spots]
        check(all(a < b for a, b in zip(centres, centres[1:])), f"{bus} pins in bit order")
clock = pin("clk")
if check(clock is not None, "clk has a pin"):
    middle = (die.xMin() + die.xMax()) / 2
    offset = abs((clock.xMin() + clock.xMax()) / 2 - middle) / dbu
    check(offset <= 0.5, f"clk {offset:.3f} um from the middle of the south edge")

# Routing layers
tech = placed.getDataBase().getTech()
top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high = [term.getName() for term in placed.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
        and pin(term.getName()) is not None and pin(term.getName()).getTechLayer().getRoutingLevel() > top]
check(not high, f"no signal pin above {TOP_SIGNAL_LAYER}")

# Scan chains
flops = [inst for inst in placed.getInsts() if inst.getMaster().getType() == "CORE"
         and re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
sync = [inst for inst in flops if fnmatch.fnmatchcase(inst.getName(), SYNC_PATTERN)]
check(len(sync) == 2, f"two synchronizer flops ({len(sync)})")
check(all(not inst.getMaster().getName().startswith("SDF") for inst in sync), "synchronizer flops are not scan flops")
plain = [inst.getName() for inst in flops if inst not in sync and not inst.getMaster().getName().startswith("SDF")]
check(not plain, f"every other flop is a scan flop ({len(plain)} plain)")

def reach(net, end):
    # SI pins and the scan_out port that a net reaches, through repair buffers
    inputs, at_end = [], end in net.getBTerms()
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        if term.getMTerm().getName() == "SI":
            inputs.append(term)
        elif re.match(r"^(BUF|HB)", term.getInst().getMaster().getName()):
            for out in term.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    more, found = reach(out.getNet(), end)
                    inputs += more
                    at_end = at_end or found
    return inputs, at_end


scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
seen = set()
lengths = []
for chain in range(CHAINS):
    start = placed.findBTerm(f"scan_in[{chain}]")
    end = placed.findBTerm(f"scan_out[{chain}]")
    if not check(start is not None and end is not None and start.getNet() is not None,
                 f"chain {chain} has its scan ports"):
        continue
    net = start.getNet()
    length = 0
    reached = False
    while True:
        inputs, at_end = reach(net, end)
        if at_end and not inputs:
            reached = True
            break
        if len(inputs) != 1 or at_end:
            break
        inst = inputs[0].getInst()
        if inst.getName() in seen:
            break
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
        if net is None:
            break
    check(reached, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")
    lengths.append(length)
check(seen == scan_flops, f"chains hold every scan flop once ({len(seen)} of {len(scan_flops)})")
if lengths:
    check(max(lengths) - min(lengths) <= 1, f"chains balanced ({min(lengths)} to {max(lengths)} flops)")
check(not (seen & {inst.getName() for inst in sync}), "no chain holds a synchronizer flop")

for message in passes:
    print(f"pass  {message}")
for message in failures:
    print(f"FAIL  {message}")
print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
