#!/usr/bin/env python3
# ============================================================================
# power_groups.py : workload power of a sign-off table by group of cells
# ============================================================================
"""Groups sign-off's per-instance power table (instances.tsv of its power
check) by kind of cell, and prints a table in reStructuredText.

Usage: power_groups.py INSTANCES.tsv SYNTH_NETLIST.v

Groups, first match wins:
  SRAM macros        cells RM_*
  clock gates        sg13g2_slgcp_*
  spare cells        instances spare_*
  flip-flops         scan and plain flops; enable registers ($_DFFE_ names)
                     are counted apart, by whether a clock gate drives them
  clock tree         buffers of the clock tree builder and of the flow's
                     clock steps (clkbuf_, clkload, clock_balance_,
                     _clock_delay, _gbuf)
  logic              instances of the synthesized netlist
  repair             all other buffers, inverters, delay cells and logic
                     that placement, timing, slew, port and hold repair made
  other              tie, antenna, fill and tap cells
Exits 1 on a table without the needed columns, a row that it cannot read, or
a table whose power sums to nothing.
"""

import csv
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_balance_)|_clock_delay|_gbuf$|_clock_gate")
FLOP = re.compile(r"^sg13g2_s?df")
OTHER = re.compile(r"^sg13g2_(tie|antenna|fill|decap)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def synth_names(path):
    names = set()
    for match in INSTANCE.finditer(open(path).read()):
        names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"{path}: no instances read")
    return names


def main(table_path, synth_path):
    synthesized = synth_names(synth_path)
    groups = {}
    order = ["flip-flops", "of which enable registers", "clock tree", "clock gates", "logic",
             "repair", "SRAM macros", "spare cells", "other"]
    for name in order:
        groups[name] = [0, 0.0]
    total = 0.0
    with open(table_path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{table_path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{table_path}:{reader.line_num}: unreadable power {row.get('total_w')!r}")
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            total += power
            if cell.startswith("RM_"):
                group = "SRAM macros"
            elif cell.startswith("sg13g2_slgcp"):
                group = "clock gates"
            elif name.startswith("spare_"):
                group = "spare cells"
            elif FLOP.match(cell):
                group = "flip-flops"
                if "$_DFFE_" in name:
                    groups["of which enable registers"][0] += 1
                    groups["of which enable registers"][1] += power
            elif CLOCK_TREE.search(name):
                group = "clock tree"
            elif OTHER.match(cell):
                group = "other"
            elif name in synthesized:
                group = "logic"
            else:
                group = "repair"
            groups[group][0] += 1
            groups[group][1] += power
    if total <= 0.0:
        sys.exit(f"{table_path}: the power sums to nothing")
    width = max(len(name) for name in order)
    rule = f"{'=' * (width + 2)}  ======  =========  ======"
    print(rule)
    print(f"{'Group':{width + 2}}  {'Cells':>6}  {'Power mW':>9}  {'Share':>6}")
    print(rule)
    for name in order:
        count, power = groups[name]
        label = name if name != "of which enable registers" else "  of which enable registers"
        print(f"{label:{width + 2}}  {count:>6}  {power * 1e3:>9.2f}  {100 * power / total:>5.1f}%")
    print(f"{'total':{width + 2}}  {sum(groups[n][0] for n in order if n != 'of which enable registers'):>6}  "
          f"{total * 1e3:>9.2f}  {100.0:>5.1f}%")
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py INSTANCES.tsv SYNTH_NETLIST.v")
    main(sys.argv[1], sys.argv[2])
