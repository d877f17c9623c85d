#!/usr/bin/env python3
# ============================================================================
# fill_holes.py : empty row sites left after fill
# ============================================================================
"""Lists the sites of a final DEF's rows that no cell covers.

Usage: fill_holes.py FINAL.def [--make-case BAD.def]
A single empty site between cells breaks the kit's NWell and pSD notch rules,
so every whole site outside a placement blockage must hold a cell. Exits 1 on any
empty site. --make-case writes a copy of the DEF with one fill cell removed.
"""

import argparse
import re
import sys

from layout_read import read_def, read_macros

ROW_HEIGHT = 3780


def empty_sites(text, layout, masters):
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    scale = layout["units"]
    occupied = {}
    for component in layout["components"]:
        if component["x"] is None or component["master"] not in masters:
            continue
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = round(component["x"] * scale), round(component["y"] * scale)
        x2, y2 = x1 + round(width * scale), y1 + round(height * scale)
        occupied.setdefault("cells", []).append((x1, y1, x2, y2))

    by_row = {}
    for x1, y1, x2, y2 in occupied.get("cells", []):
        by_row.setdefault(y1, []).append((x1, x2))
    macros = [box for box in occupied.get("cells", []) if box[3] - box[1] > 3780]
    blockages = [tuple(round(value * scale) for value in box) for box in layout["blockages"]]

    holes = []
    for x, y, count, step in rows:
        x, y, count, step = int(x), int(y), int(count), int(step)
        spans = list(by_row.get(y, []))
        spans += [(box[0], box[2]) for box in macros if box[1] <= y < box[3]]
        spans += [(box[0], box[2]) for box in blockages if box[1] < y + ROW_HEIGHT and box[3] > y]
        spans.sort()
        cursor = x
        end = x + count * step
        for start, stop in spans + [(end, end)]:
            if start - cursor >= step:
                holes.append((cursor / scale, y / scale, (min(start, end) - cursor) / scale))
            cursor = max(cursor, stop)
            if cursor >= end:
                break
    return holes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--make-case", dest="case")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()

    if arguments.case:
        match = re.search(r"^\s*- \S+ sg13g2_fill_1 [^;]*;\n", text, re.M)
        open(arguments.case, "w").write(text[:match.start()] + text[match.end():])
        print(f"wrote {arguments.case} without one fill cell")
        return 0

    holes = empty_sites(text, read_def(arguments.def_file), read_macros())
    for x, y, width in holes[:20]:
        print(f"empty: {width:.2f} um at ({x:.2f}, {y:.2f})")
    print(f"fill holes: {len(holes)} empty stretches of row outside placement blockages")
    return 1 if holes else 0


if __name__ == "__main__":
    sys.exit(main())
