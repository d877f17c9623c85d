#!/usr/bin/env python3
# ============================================================================
# stage_cells.py : cells that each layout stage added, removed and resized
# ============================================================================
"""Compares the DEFs of consecutive layout stages of one database by instance
name, and prints for each stage the standard cells that it added and removed,
those whose master it changed, and the area of each, in reStructuredText.
Fill, tap and decap cells are left out. Exits 1 on a missing DEF or a master
that the LEF does not give.

Usage: stage_cells.py BUILD_DIR
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_read import read_def, read_macros  # noqa: E402

STAGES = [
    ("2_floorplan.def", "floorplan: scan swap, test pins, ties"),
    ("3_1_global_place.def", "global placement: timing buffers, spares"),
    ("3_place.def", "placement repair: ties, ports, slew, setup"),
    ("4_cts.def", "clock tree: tree, gate buffers, SRAM taps, hold"),
    ("5_route.def", "global route repair and routing"),
    ("5_2_repaired.def", "routed repair: evening, retap, setup, hold, slew"),
    ("6_final.def", "finish: antenna diodes"),
]
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|tap)")


def cells(path, sizes):
    layout = read_def(path)
    found = {}
    for component in layout["components"]:
        master = component["master"]
        if LEFT_OUT.match(master) or master.startswith("RM_"):
            continue
        if master not in sizes:
            sys.exit(f"{path}: no size for master {master}")
        found[component["name"]] = master
    return found


def main(build):
    sizes = {name: entry["size"][0] * entry["size"][1] for name, entry in read_macros().items()}
    previous = None
    rows = []
    for name, label in STAGES:
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            sys.exit(f"no DEF {path}")
        now = cells(path, sizes)
        if previous is not None:
            added = [n for n in now if n not in previous]
            removed = [n for n in previous if n not in now]
            resized = [n for n in now if n in previous and now[n] != previous[n]]
            area_added = sum(sizes[now[n]] for n in added)
            area_removed = sum(sizes[previous[n]] for n in removed)
            area_resized = sum(sizes[now[n]] - sizes[previous[n]] for n in resized)
            total = sum(sizes[m] for m in now.values())
            rows.append((label, len(added), area_added, len(removed), area_removed, len(resized), area_resized, len(now), total))
        previous = now
    rule = "================================================  ======  ==========  =======  ==========  =======  ==========  ======  ========="
    print(rule)
    print(f"{'Stage':48}  {'Added':>6}  {'um2':>10}  {'Removed':>7}  {'um2':>10}  {'Resized':>7}  {'um2 more':>10}  {'Cells':>6}  {'um2':>9}")
    print(rule)
    for label, na, aa, nr, ar, nz, az, n, total in rows:
        print(f"{label:48}  {na:>6}  {aa:>10,.0f}  {nr:>7}  {ar:>10,.0f}  {nz:>7}  {az:>10,.0f}  {n:>6}  {total:>9,.0f}")
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: stage_cells.py BUILD_DIR")
    main(sys.argv[1])
