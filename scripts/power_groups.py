#!/usr/bin/env python3
# ============================================================================
# power_groups.py : workload power of a sign-off table by group of cells
# ============================================================================
"""Groups sign-off's per-instance power table (instances.tsv of its power
check) by kind of cell, and prints a table in reStructuredText.

Usage: power_groups.py INSTANCES.tsv SYNTH_NETLIST.v NETWORK.tsv

NETWORK.tsv is the output of scripts/tree_split.tcl on the same database:
every cell that the walk from the clock ports reaches (buffers, inverters,
gates, the routed balance, the SRAM tap chains and gate copies, the gate
buffers and any cell that a later step adds) belongs to the clock network,
whatever its name. A cell's power includes the net that it drives, so the
registers' clock pins count with whichever network cell drives them: the
clock network's total is the same whether a buffer or the gate drives the
leaf net.

Groups, first match wins:
  SRAM macros        cells RM_*
  spare cells        instances spare_*
  flip-flops         scan and plain flops; enable registers ($_DFFE_ names)
                     are counted apart, by whether a clock gate drives them
  clock network      every cell of NETWORK.tsv, in rows: the top tree (from
                     the ports to the gates' clock inputs and the ungated
                     registers, with the routed balance in it), the SRAM tap
                     chains and gate copies, the clock gates, the cells
                     behind the gates, and the AHB clock's tree
  logic              instances of the synthesized netlist
  repair             all other buffers, inverters, delay cells and logic
                     that placement, timing, slew, port and hold repair made
  other              tie, antenna, fill and tap cells
Exits 1 on a table without the needed columns, a row that it cannot read, a
network cell that the table lacks, a clock gate or a buffer named as a clock
cell outside the network, or a table whose power sums to nothing.
"""

import csv
import re
import sys

# Names that the clock steps give; such a cell outside the walked network
# would show a walk that missed part of the tree.
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_balance_)|_clock_delay|_gbuf(_\d+)?$|_clock_gate$")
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


def network_cells(path):
    """Cell name -> row label of the clock network, from tree_split.tcl."""
    labels = {}
    with open(path) as split:
        for number, line in enumerate(split, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "cell":
                continue
            if len(fields) != 11:
                sys.exit(f"{path}:{number}: unreadable row")
            name, part, klass = fields[1].replace("\\", ""), fields[4], fields[5]
            if part == "ahb":
                label = "AHB clock tree"
            elif klass == "sram":
                label = "SRAM tap chains and gates"
            elif part == "top":
                label = "top tree"
            elif part == "gate":
                label = "clock gates"
            else:
                label = "behind the gates"
            labels[name] = label
    if not labels:
        sys.exit(f"{path}: no clock network cells")
    return labels


NETWORK_ROWS = ["top tree", "SRAM tap chains and gates", "clock gates", "behind the gates", "AHB clock tree"]


def main(table_path, synth_path, network_path):
    synthesized = synth_names(synth_path)
    network = network_cells(network_path)
    groups = {}
    order = ["flip-flops", "of which enable registers", "clock network"] + NETWORK_ROWS + \
            ["logic", "repair", "SRAM macros", "spare cells", "other"]
    for name in order:
        groups[name] = [0, 0.0]
    total = 0.0
    seen = set()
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
            if name in network:
                seen.add(name)
                groups["clock network"][0] += 1
                groups["clock network"][1] += power
                group = network[name]
            elif cell.startswith("sg13g2_slgcp") or CLOCK_NAMES.search(name):
                sys.exit(f"{table_path}:{reader.line_num}: clock cell {name} outside the walked network")
            elif cell.startswith("RM_"):
                group = "SRAM macros"
            elif name.startswith("spare_"):
                group = "spare cells"
            elif FLOP.match(cell):
                group = "flip-flops"
                if "$_DFFE_" in name:
                    groups["of which enable registers"][0] += 1
                    groups["of which enable registers"][1] += power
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
    lost = sorted(set(network) - seen)
    if lost:
        sys.exit(f"{table_path}: no power for {len(lost)} clock network cells, first {lost[0]}")
    def label_of(name):
        if name in NETWORK_ROWS:
            return "  of which " + name
        if name == "of which enable registers":
            return "  " + name
        return name

    width = max(len(label_of(name)) for name in order)
    rule = f"{'=' * width}  ======  =========  ======"
    print(rule)
    print(f"{'Group':{width}}  {'Cells':>6}  {'Power mW':>9}  {'Share':>6}")
    print(rule)
    for name in order:
        count, power = groups[name]
        print(f"{label_of(name):{width}}  {count:>6}  {power * 1e3:>9.2f}  {100 * power / total:>5.1f}%")
    counted = [n for n in order if n != "of which enable registers" and n not in NETWORK_ROWS]
    print(f"{'total':{width}}  {sum(groups[n][0] for n in counted):>6}  "
          f"{total * 1e3:>9.2f}  {100.0:>5.1f}%")
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: power_groups.py INSTANCES.tsv SYNTH_NETLIST.v NETWORK.tsv")
    main(sys.argv[1], sys.argv[2], sys.argv[3])
