#!/usr/bin/env python3
"""Proves token_room.sby once per group of invariants, with that group left out."""
import pathlib
import re
import shutil
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/proofs/drop").resolve()
jobs = int(sys.argv[2]) if len(sys.argv) > 2 else 1

source = (here / "token_room.sv").read_text().split("\n")
start = source.index("      if (settled) begin") + 1
end = next(n for n in range(start, len(source)) if source[n] == "      end")

# groups run from a bare label to the next blank line
groups = []
for number in range(start, end):
    label = re.fullmatch(r"        // ([a-z][^.]*)", source[number])
    if label and (number == start or source[number - 1] == ""):
        stop = next(n for n in range(number, end + 1) if source[n] == "" or n == end)
        groups.append((label.group(1), number, stop))

sby = (here / "token_room.sby").read_text()
sby = sby.replace("../../rtl/", str(here.parent.parent / "rtl") + "/")
sby = sby.replace("puc_clock_gate_stub.sv\n", str(here / "puc_clock_gate_stub.sv") + "\n")
sby = sby.replace("puc_lane_stub.sv\n", str(here / "puc_lane_stub.sv") + "\n")

runs = []
for index, (label, first, stop) in enumerate(groups):
    folder = out / f"drop_{index}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "token_room.sv").write_text("\n".join(source[:first] + source[stop:]))
    (folder / "token_room.sby").write_text(sby)
    runs.append((label, folder))

def start_run(folder):
    return subprocess.Popen(["timeout", "1800", "sby", "-f", "token_room.sby", "prove"], cwd=folder,
                            stdout=open(folder / "sby.log", "w"), stderr=subprocess.STDOUT)

pending = list(runs)
active = []
while pending or active:
    while pending and len(active) < jobs:
        label, folder = pending.pop(0)
        active.append(start_run(folder))
    active[0].wait()
    active.pop(0)

for label, folder in runs:
    status = folder / "token_room_prove" / "status"
    result = status.read_text().split()[0] if status.exists() else "ERROR"
    failed = re.search(r"(Temporal induction failed|BMC failed)", (folder / "sby.log").read_text())
    print(f"without {label}: {result}{' (' + failed.group(1) + ')' if failed else ''}")
