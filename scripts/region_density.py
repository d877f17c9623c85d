#!/usr/bin/env python3
# ============================================================================
# region_density.py : standard-cell density of each floorplan region
# ============================================================================
"""Prints the starting utilization and the density of each region.

Density is the area of the standard cells in the region over the region's
area less its macros and placement blockages. Usage:
region_density.py PLACED.def REGIONS.tcl [--netlist FLOORPLAN.def] [--strict]
With --netlist only the cells of that DEF count, so that buffers added in
placement are left out of the starting density. With --strict the exit
status is 1 when a region is over its budget.
"""

import sys

import numpy

from layout_read import read_def, read_macros, read_regions

LIMIT = 0.65


STEP = 1.0


def free_area(box, obstacles):
    """Area of box not covered by any obstacle, on a 1 um raster."""
    columns = max(int(round((box[2] - box[0]) / STEP)), 1)
    rows = max(int(round((box[3] - box[1]) / STEP)), 1)
    covered = numpy.zeros((rows, columns), dtype=bool)
    for other in obstacles:
        x1 = int(numpy.clip(numpy.floor((other[0] - box[0]) / STEP), 0, columns))
        x2 = int(numpy.clip(numpy.ceil((other[2] - box[0]) / STEP), 0, columns))
        y1 = int(numpy.clip(numpy.floor((other[1] - box[1]) / STEP), 0, rows))
        y2 = int(numpy.clip(numpy.ceil((other[3] - box[1]) / STEP), 0, rows))
        covered[y1:y2, x1:x2] = True
    return float((~covered).sum()) * STEP * STEP


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    layout = read_def(sys.argv[1])
    regions, figures = read_regions(sys.argv[2])
    masters = read_macros()
    netlist = None
    if "--netlist" in sys.argv:
        netlist = {component["name"] for component in read_def(sys.argv[sys.argv.index("--netlist") + 1])["components"]}

    macro_boxes = []
    cells = []
    spare_area = 0.0
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if master["class"] == "BLOCK":
            macro_boxes.append(box)
        elif master["class"] == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            # Spare cells are added after global placement and enter
            # detailed placement with the netlist.
            if netlist is None or component["name"] in netlist or component["name"].startswith("spare_"):
                cells.append(box)
                if netlist is not None and component["name"].startswith("spare_"):
                    spare_area += (box[2] - box[0]) * (box[3] - box[1])

    core = figures["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(overlap(core, box) for box in macro_boxes)
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
    netlist_area = figures["std_area"]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, macros {macro_area:.0f} um2")
    print(f"starting utilization {100 * netlist_area / (core_area - macro_area):.2f}% "
          f"(netlist entering placement, {netlist_area:.0f} um2)")
    if spare_area:
        print(f"with spare cells     {100 * (netlist_area + spare_area) / (core_area - macro_area):.2f}% "
              f"({netlist_area + spare_area:.0f} um2, {spare_area:.0f} um2 of spares)")
    print(f"placed utilization   {100 * cell_area / (core_area - macro_area):.1f}% ({cell_area:.0f} um2)")
    print(f"{'region':12s} {'free_um2':>10s} {'cells_um2':>10s} {'density':>8s}")

    over = 0
    groups = {"spine": ("spine_north", "spine_south")}
    names = ["spine", "C0", "C1", "C2", "R0_gap"]
    for name in names:
        parts = groups.get(name, (name,))
        free = 0.0
        used = 0.0
        for part in parts:
            box = regions[part]
            free += free_area(box, macro_boxes + layout["blockages"])
            used += sum(overlap(box, cell) for cell in cells)
        density = used / free if free else 0.0
        flag = "" if density <= LIMIT else "  over 65%"
        over += density > LIMIT
        print(f"{name:12s} {free:10.0f} {used:10.0f} {100 * density:7.1f}%{flag}")
    return 1 if over and "--strict" in sys.argv else 0


if __name__ == "__main__":
    sys.exit(main())
