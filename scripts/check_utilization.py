# usage: openroad -python -exit scripts/check_utilization.py FLOORPLAN.odb [FINAL.odb] [--target 52 --margin 1]
import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("floorplan")
parser.add_argument("final", nargs="?")
parser.add_argument("--target", type=float, default=52.0)
parser.add_argument("--margin", type=float, default=1.0)
args = parser.parse_args()


def fail(message):
    print(f"FAIL check_utilization: {message}")
    sys.exit(1)


# Fill and decap are left out. Taps, macros and every other cell count.
filler = re.compile(r"^(FILLER|DECAP)")
plain_flop = re.compile(r"^(DFF|ASYNC_DFF)")


def measure(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(path)
    except RuntimeError as error:
        fail(f"cannot load {path}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"no block in {path}")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        fail(f"no core area in {path}")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    plain = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if filler.match(name):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        kind = "macros" if master.isBlock() else "taps" if name.startswith("TAPCELL") else "cells"
        areas[kind] += area
        plain += 1 if plain_flop.match(name) else 0
    used = sum(areas.values())
    print(f"{path}: core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, "
          + ", ".join(f"{kind} {area:.1f}" for kind, area in areas.items())
          + f" um2, utilization {100 * used / core_area:.2f}%, plain flops {plain}")
    return 100 * used / core_area, areas, plain


start, areas, plain = measure(args.floorplan)
failures = []
if areas["taps"] == 0:
    failures.append(f"no tap cell in {args.floorplan}")
if areas["macros"] == 0:
    failures.append(f"no macro in {args.floorplan}")
# Only the two synchronizer flops stay plain after the scan swap.
if plain > 2:
    failures.append(f"{plain} plain flops in {args.floorplan}, so the scan area is not in")
if abs(start - args.target) > args.margin:
    failures.append(f"starting utilization {start:.2f}% is outside {args.target:g} +/- {args.margin:g}%")
if args.final:
    final, _, _ = measure(args.final)
    print(f"starting {start:.2f}%, final {final:.2f}%")
else:
    print(f"starting {start:.2f}%, final not given")

for failure in failures:
    print(f"FAIL check_utilization: {failure}")
if failures:
    sys.exit(1)
print(f"PASS check_utilization: starting {start:.2f}% within {args.target:g} +/- {args.margin:g}%")
