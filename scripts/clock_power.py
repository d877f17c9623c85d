#!/usr/bin/env python3
# ============================================================================
# clock_power.py : clock network share of the workload power
# ============================================================================
"""Sums the power of the clock network's cells in a sign-off power table."""

import csv
import re
import sys

NETWORK = re.compile(r"^(clkbuf_|clkload|clock_balance_)|_clock_(delay|gate)|\.u_gate\.u_cell$")


def main(path):
    total = 0.0
    network = 0.0
    cells = 0
    rows = 0
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}:{reader.line_num}: unreadable power {row.get('total_w')!r}")
            rows += 1
            total += power
            if NETWORK.search(row["instance"].replace("\\", "")):
                network += power
                cells += 1
    if not rows or total <= 0.0 or not cells:
        sys.exit(f"{path}: no power or no clock network cells found")
    print(f"clock network: {cells} cells, {network * 1e3:.2f} mW of {total * 1e3:.2f} mW "
          f"({100.0 * network / total:.1f}%)")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power.py INSTANCES.tsv")
    main(sys.argv[1])
