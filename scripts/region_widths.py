"""Region widths in placement sites from a final database's cell area at one common density.

Run under openroad -python from the project root:
    openroad -python -exit scripts/region_widths.py FINAL.odb
"""
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowdb import Session
from regions import assign, region_names

session = Session(sys.argv[1])
block = session.block
dbu = session.dbu
lanes = int(session.number("lanes"))
halo = session.number("macro_halo")
names = region_names(lanes)

core = block.getCoreArea()
site = block.getRows()[0].getSite().getWidth() / dbu
height = core.dy() / dbu
width = core.dx() / dbu
macro = session.master(session.setting("macro_master"))
macro_width = macro.getWidth() / dbu
macro_height = macro.getHeight() / dbu

# Cell area by region
# Spares and other cells with no named neighbour stand on a grid over the
# whole core, so they are spread by width like the taps.
region_of, _ = assign(block, lanes, None)
area = Counter()
spread = 0.0
for inst in block.getInsts():
    if inst.getName() not in region_of:
        continue
    cell = inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2
    if region_of[inst.getName()] is None:
        spread += cell
    else:
        area[region_of[inst.getName()]] += cell

# Blocked area
# Each lane column holds its two macros with their halos, the outer halo of
# lane 0's west macro and lane 2's east macro reaching into the strips.
blocked = Counter()
for lane in range(lanes):
    blocked[f"lane{lane}"] = 2 * (macro_width + halo) * (macro_height + halo)
blocked["west"] = halo * (macro_height + halo)
blocked["east"] = halo * (macro_height + halo)

# Free area of each region in proportion to its cells
free = width * height - sum(blocked.values())
total = sum(area.values())
exact = {name: (area[name] / total * free + blocked[name]) / height for name in names}
sites = {name: round(exact[name] / site) for name in names}
sites["east"] += round(width / site) - sum(sites.values())
density = (total + spread) / free
print(f"core {width:.3f} x {height:.3f} um, {round(width / site)} sites, "
      f"{total:.1f} um2 by region and {spread:.1f} um2 spread, common density {density:.1%}")
for name in names:
    region_free = sites[name] * site * height - blocked[name]
    share = spread * sites[name] / round(width / site)
    print(f"{name:6} {area[name]:9.1f} um2  {exact[name]:7.3f} um  {sites[name]:5d} sites "
          f"{sites[name] * site:7.3f} um  density {(area[name] + share) / region_free:.1%}")
print("region_sites {" + " ".join(str(sites[name]) for name in names) + "}")
