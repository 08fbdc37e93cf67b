"""Fail when the abstract leaves any part of its outline open on M1 to M7."""
import sys

LAYERS = [f"M{index}" for index in range(1, 8)]


def fail(message):
    print(f"FAIL check_abstract: {message}")
    sys.exit(1)


def nanometres(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_abstract(path):
    size = None
    obstructions = {}
    layer = None
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                fail(f"{where}: unparsed SIZE line")
            size = (nanometres(words[1], where), nanometres(words[3], where))
        elif words[0] == "ORIGIN":
            if len(words) < 3 or nanometres(words[1], where) or nanometres(words[2], where):
                fail(f"{where}: only an origin at 0 0 is read")
        elif words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            inside = False
            layer = None
        elif inside and words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif inside and words[0] == "RECT":
            if layer is None or len(words) != 6 or words[5] != ";":
                fail(f"{where}: unparsed RECT line")
            x1, y1, x2, y2 = (nanometres(word, where) for word in words[1:5])
            obstructions[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif inside:
            fail(f"{where}: unparsed obstruction line '{line.strip()}'")
    if size is None:
        fail(f"{path}: no SIZE")
    return size, obstructions


def first_gap(width, height, rects):
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reached = 0
        for bottom, top in spans:
            if bottom > reached:
                break
            reached = max(reached, top)
        if reached < height:
            bottom = reached
            top = min([span[0] for span in spans if span[0] > reached] + [height])
            return left, right, bottom, top
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: check_abstract.py ABSTRACT.lef")
    path = sys.argv[1]
    (width, height), obstructions = read_abstract(path)
    for layer in LAYERS:
        if not obstructions.get(layer):
            fail(f"{path}: no obstruction on {layer}")
        gap = first_gap(width, height, obstructions[layer])
        if gap:
            left, right, bottom, top = (value / 1000 for value in gap)
            fail(f"{path}: {layer} is open over x {left:g} to {right:g} um, y {bottom:g} to {top:g} um")
    print(f"PASS check_abstract: {path} obstructs M1 to M7 over the whole outline, "
          f"{width / 1000:g} by {height / 1000:g} um")


main()
