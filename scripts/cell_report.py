#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cells and area of a flat netlist by unit
# ============================================================================
"""Counts the standard cells of a flat netlist under each top-level instance.

Buffers and inverters are counted apart, so the logic of each unit can be
compared without them. Gates that synthesis names anew carry no instance
path and are counted under "(gates without a path)".
"""

import os
import re
import sys
from collections import defaultdict

LIBERTY = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def cell_areas(path):
    areas = {}
    name = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name and name not in areas:
            areas[name] = float(match.group(1))
    return areas


def main():
    areas = cell_areas(LIBERTY)
    text = open(sys.argv[1]).read()
    count = defaultdict(int)
    area = defaultdict(float)
    buffers = defaultdict(int)
    flops = defaultdict(int)
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(gates without a path)"
        unit = re.sub(r"\[\d+\]$", "[*]", unit)
        if master.startswith(("sg13g2_buf", "sg13g2_inv")):
            buffers[unit] += 1
            continue
        count[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if "df" in master:
            flops[unit] += 1
    print(f"{'unit':32s} {'cells':>8s} {'flops':>7s} {'area_um2':>11s} {'buffers':>8s}")
    for unit in sorted(count, key=lambda u: -area[u]):
        print(f"{unit:32s} {count[unit]:8d} {flops[unit]:7d} {area[unit]:11.0f} {buffers[unit]:8d}")
    print(f"{'total':32s} {sum(count.values()):8d} {sum(flops.values()):7d} {sum(area.values()):11.0f} {sum(buffers.values()):8d}")


if __name__ == "__main__":
    main()
