#!/usr/bin/env python3
# ============================================================================
# congestion_sources.py : where global-route overflow lies and which nets
# cross it
# ============================================================================
"""Reads a global router's congestion report (the file that the routing
stage writes with -congestion_report_file) and the floorplan's regions, and
prints reStructuredText tables of the listed overflow:

  1. by region (the spine split into its north and south parts, and each
     bank column C0 to C2 into west, spine and east, as the clock reports
     name them) and direction;
  2. by class of the nets that cross the overflowing gcell edges, each edge's
     overflow shared evenly among its nets: clock nets, the SRAM read data
     (g_record[*].lo_rd and hi_rd), the solver's nets, nets that reach a
     buffer of timing repair (rebuffer*, with --def), and all others.

Usage: congestion_sources.py REPORT REGIONS.tcl [REPORT2 ...] [--def DEF ...]
With more reports, each gets its columns side by side, in the order given;
--def names the database (the clock stage's DEF) of each report, in the
same order, from which the nets' instances are read.
Exits 1 on a report without a readable edge, or a region file without the
spine or bank regions.
"""

import collections
import re
import sys

EDGE = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: .*?congestion:(\d+)\s+"
                  r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
CLASSES = [
    ("clock", re.compile(r"^(clknet_|clock_balance_|.*_gclk$|.*_clock_delay|core_clk$|ahb_clk$)")),
    ("SRAM read data", re.compile(r"^g_record\\?\[\d+\\?\]\.(lo|hi)_rd")),
    ("solver", re.compile(r"^u_solver\.")),
]


def read_regions(path):
    regions = {}
    for line in open(path):
        match = re.match(r"set region\((\w+)\) \{([-\d. ]+)\}", line)
        if match:
            regions[match.group(1)] = [float(v) for v in match.group(2).split()]
    for name in ("spine_north", "C0", "C1", "C2"):
        if name not in regions:
            sys.exit(f"{path}: no region {name}")
    return regions


def place_name(regions, x, y):
    spine_left, spine_right = regions["spine_north"][0], regions["spine_north"][2]
    for name in ("R0_gap", "C0", "C1", "C2", "spine_north", "spine_south"):
        if name not in regions:
            continue
        x1, y1, x2, y2 = regions[name]
        if x1 <= x <= x2 and y1 <= y <= y2:
            if name in ("C0", "C1", "C2"):
                if x < spine_left:
                    return name + ".west"
                if x > spine_right:
                    return name + ".east"
                return name + ".spine"
            return name
    return "R0"


REPAIR = re.compile(r"^rebuffer\d+$")


def repair_nets(path):
    """Nets of a DEF that connect an instance of timing repair."""
    nets = set()
    text = open(path).read()
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"{path}: no NETS section")
    for match in re.finditer(r"\n    - (\S+)((?: \( \S+ \S+ \))+)", text[start:]):
        if any(REPAIR.match(inst) for inst, _ in re.findall(r"\( (\S+) (\S+) \)", match.group(2))):
            nets.add(match.group(1))
    if not nets:
        sys.exit(f"{path}: no net reaches a repair buffer")
    return nets


def net_class(name, repaired=frozenset()):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    if name in repaired:
        return "timing repair buffers"
    return "other"


def read_report(path, regions, repaired=frozenset()):
    by_place = collections.Counter()
    by_class = collections.Counter()
    total = 0
    for kind, sources, short, x1, y1, x2, y2 in EDGE.findall(open(path).read()):
        short = int(short)
        place = place_name(regions, (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        by_place[(place, kind)] += short
        nets = [s[4:] for s in sources.split() if s.startswith("net:")]
        if not nets:
            sys.exit(f"{path}: an edge without nets")
        for net in nets:
            by_class[net_class(net, repaired)] += short / len(nets)
        total += short
    if not total:
        sys.exit(f"{path}: no overflowing edge read")
    return by_place, by_class, total


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main(argv):
    defs = []
    if "--def" in argv:
        defs = argv[argv.index("--def") + 1:]
        argv = argv[:argv.index("--def")]
    if len(argv) < 3:
        sys.exit("usage: congestion_sources.py REPORT REGIONS.tcl [REPORT2 ...] [--def DEF ...]")
    regions = read_regions(argv[2])
    reports = [argv[1]] + argv[3:]
    if defs and len(defs) != len(reports):
        sys.exit("give one --def for each report")
    results = [read_report(path, regions, repair_nets(defs[i]) if defs else frozenset())
               for i, path in enumerate(reports)]
    names = [f"report {i + 1}" for i in range(len(reports))]
    for i, path in enumerate(reports):
        print(f"report {i + 1}: {path}")
    print()
    keys = sorted({key for by_place, _, _ in results for key in by_place})
    rows = [[place, kind] + [r[0].get((place, kind), 0) for r in results] for place, kind in keys]
    rows = [row for row in rows if any(row[2:])]
    rows.append(["total", ""] + [r[2] for r in results])
    print("Listed overflow in tracks by region and direction\n")
    print(table(["region", "direction"] + names, rows))
    print("\nListed overflow shared among the nets that cross each edge\n")
    labels = [c for c, _ in CLASSES] + (["timing repair buffers"] if defs else []) + ["other"]
    rows = [[label] + [f"{r[1].get(label, 0):.0f}" for r in results] for label in labels]
    print(table(["nets"] + names, rows))


if __name__ == "__main__":
    main(sys.argv)
