#!/usr/bin/env python3
# ============================================================================
# pin_summary.py : signal pins by edge and layer, and supply straps, of a DEF
# ============================================================================
"""Prints, for a routed DEF, the die, the signal pins of each edge by port
group (pins, layers and the span from the origin) and the TopMetal1 supply
straps of each net (count, width, first centre and pitch), as the Chip
Integration Notes give them. Exits 1 on a DEF without a die or pins.

Usage: pin_summary.py FINAL.def
"""

import collections
import re
import sys

GROUPS = [
    ("warper samples", re.compile(r"^(core_rst_n|smp_\w+)")),
    ("warper update and core clock", re.compile(r"^(core_clk|upd_\w+)")),
    ("template load", re.compile(r"^tpl_\w+")),
    ("AHB-Lite and its clock and reset", re.compile(r"^(ahb_\w+|h\w+)")),
    ("test", re.compile(r"^(test_mode|scan_\w+)")),
]


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (int(v) / units for v in die.groups())
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins_text is None:
        sys.exit(f"{path}: no PINS")
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, area {(x1 - x0) * (y1 - y0):,.0f} um2")

    groups = collections.OrderedDict()
    straps = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", pins_text.group(1))[1:]:
        name = block.split()[0].replace("\\", "")
        if "USE POWER" in block or "USE GROUND" in block:
            net = re.search(r"\+ NET (\S+)", block).group(1)
            for port in re.finditer(r"\+ PORT(.*?)(?=\+ PORT|$)", block, re.S):
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", port.group(1))
                px, py = (int(placed.group(1)), int(placed.group(2))) if placed else (0, 0)
                for layer, ax, ay, bx, by in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port.group(1)):
                    if layer == "TopMetal1":
                        straps[net].append(((px + (int(ax) + int(bx)) / 2) / units, (int(bx) - int(ax)) / units))
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer is None or placed is None:
            sys.exit(f"{path}: pin {name} has no layer or place")
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        edge = min((abs(x - x0), "west"), (abs(x1 - x), "east"), (abs(y - y0), "south"), (abs(y1 - y), "north"))[1]
        group = next((label for label, pattern in GROUPS if pattern.match(name)), "other")
        entry = groups.setdefault((edge, group), {"pins": 0, "layers": collections.Counter(), "low": 1e9, "high": -1e9})
        entry["pins"] += 1
        entry["layers"][layer.group(1)] += 1
        along = y if edge in ("west", "east") else x
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    if not groups:
        sys.exit(f"{path}: no signal pins")
    total = 0
    for (edge, group), entry in groups.items():
        axis = "y" if edge in ("west", "east") else "x"
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
        print(f"{edge:5}  {group:34}  {entry['pins']:4}  {layers:24}  {axis} {entry['low']:,.2f} to {entry['high']:,.2f}")
        total += entry["pins"]
    print(f"signal pins {total}")
    for net, shapes in sorted(straps.items()):
        centres = sorted(set(round(c, 2) for c, _ in shapes))
        pitches = sorted(set(round(b - a, 2) for a, b in zip(centres, centres[1:])))
        widths = sorted(set(w for _, w in shapes))
        print(f"{net}: {len(centres)} TopMetal1 straps, width {widths}, first centre x = {centres[0]:.2f} um, "
              f"pitch {pitches}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_summary.py FINAL.def")
    main(sys.argv[1])
