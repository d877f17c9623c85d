#!/usr/bin/env python3
# ============================================================================
# tree_split.py : the core clock network by part and class, with its power
# ============================================================================
"""Joins the rows of scripts/tree_split.tcl with sign-off's per-instance power
table (instances.tsv of its power check) and prints reStructuredText tables:

  1. the network by part and class: buffers, gates, levels from the port,
     levels behind the gate, wire and power (a cell's power includes the net
     that it drives, so the registers' clock pins count with their driver);
  2. the buffers by kind (drive, padding, balance, tap, gate_buffer) in each
     part;
  3. the sinks of the top part by kind;
  4. how many gates share one enable net.

Usage: tree_split.py SPLIT.tsv INSTANCES.tsv
Exits 1 on a split without cells, a row that it cannot read, or a network
cell that the power table lacks.
"""

import collections
import csv
import sys

PARTS = [("top", "-", "top tree (every cycle)"),
         ("top", "sram", "SRAM tap chains"),
         ("gate", "sram", "SRAM gate copies"),
         ("gate", "rtl", "RTL gates"),
         ("behind", "rtl", "behind RTL gates"),
         ("gate", "nested", "nested gates"),
         ("behind", "nested", "behind nested gates"),
         ("gate", "enable", "enable gates"),
         ("behind", "enable", "behind enable gates"),
         ("ahb", "-", "AHB clock tree")]
KINDS = ["drive", "padding", "balance", "tap", "gate_buffer", "gate"]


def read_split(path):
    cells, gates, port = [], [], None
    with open(path) as split:
        for number, line in enumerate(split, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                if len(fields) != 11:
                    sys.exit(f"{path}:{number}: unreadable row")
                _, name, master, level, part, klass, gate, kind, fanout, wire, sinks = fields
                counts = {}
                for item in sinks.split(","):
                    key, value = item.split(":")
                    counts[key] = int(value)
                cells.append(dict(name=name.replace("\\", ""), master=master, level=int(level), part=part, klass=klass,
                                  gate=gate.replace("\\", ""), kind=kind, fanout=int(fanout), wire=float(wire), sinks=counts))
            elif fields[0] == "gate":
                gates.append((fields[1].replace("\\", ""), fields[2], fields[3]))
            elif fields[0] == "port":
                port = float(fields[2])
    if not cells or port is None:
        sys.exit(f"{path}: no clock network cells or no port row")
    return cells, gates, port


def read_power(path):
    power = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                power[row["instance"].replace("\\", "")] = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}:{reader.line_num}: unreadable power {row.get('total_w')!r}")
    return power


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    out.append(rule)
    return "\n".join(out)


def main(split_path, power_path):
    cells, gates, port = read_split(split_path)
    power = read_power(power_path)
    missing = [c["name"] for c in cells if c["name"] not in power]
    if missing:
        sys.exit(f"{power_path}: no power for {len(missing)} network cells, first {missing[0]}")
    # depth behind the gate: levels from the nearest gate above
    gate_level = {c["name"]: c["level"] for c in cells if c["kind"] == "gate"}
    rows = []
    total_power = total_wire = 0.0
    for part, klass, label in PARTS:
        group = [c for c in cells if c["part"] == part and c["klass"] == klass]
        if not group:
            continue
        levels = [c["level"] for c in group]
        depth = [c["level"] - gate_level[c["gate"]] for c in group if c["gate"] in gate_level and c["kind"] != "gate"]
        buffers = sum(1 for c in group if c["kind"] != "gate")
        gate_count = sum(1 for c in group if c["kind"] == "gate")
        wire = sum(c["wire"] for c in group)
        mw = sum(power[c["name"]] for c in group) * 1e3
        total_power += mw
        total_wire += wire
        rows.append([label, buffers, gate_count, f"{min(levels)}-{max(levels)}",
                     f"{min(depth)}-{max(depth)}" if depth else "-", f"{wire:.0f}", f"{mw:.2f}"])
    rows.append(["total", sum(1 for c in cells if c["kind"] != "gate"), sum(1 for c in cells if c["kind"] == "gate"),
                 "", "", f"{total_wire + port:.0f}", f"{total_power:.2f}"])
    print("Clock network by part and class (wire total includes the port net, "
          f"{port:.0f} um)\n")
    print(table(["part", "buffers", "gates", "levels", "behind gate", "wire um", "power mW"], rows))

    print("\nBuffers by kind and part (count / power mW)\n")
    kind_rows = []
    for kind in KINDS:
        row = [kind]
        for part, klass, _ in PARTS:
            group = [c for c in cells if c["part"] == part and c["klass"] == klass and c["kind"] == kind]
            row.append(f"{len(group)} / {sum(power[c['name']] for c in group) * 1e3:.2f}" if group else "-")
        kind_rows.append(row)
    print(table(["kind"] + [label for _, _, label in PARTS], kind_rows))

    print("\nSinks that the top part drives itself\n")
    top = [c for c in cells if c["part"] == "top" and c["klass"] == "-"]
    names_by_gate_class = {name: klass for name, klass, _ in gates}
    sink_rows = [["ungated registers", sum(c["sinks"]["reg"] for c in top)],
                 ["gate clock pins", sum(c["sinks"]["gate"] for c in top)],
                 ["SRAM clock pins", sum(c["sinks"]["macro"] for c in top)]]
    classes = collections.Counter(names_by_gate_class.values())
    for klass in ["rtl", "nested", "enable", "sram"]:
        sink_rows.append([f"gates of class {klass} (all parts)", classes.get(klass, 0)])
    behind = [c for c in cells if c["part"] in ("behind", "gate") or c["klass"] == "sram"]
    sink_rows.append(["registers behind gates and chains", sum(c["sinks"]["reg"] for c in behind)])
    sink_rows.append(["SRAM clock pins behind gates and chains", sum(c["sinks"]["macro"] for c in behind)])
    print(table(["sink", "count"], sink_rows))

    print("\nGates that share one enable net\n")
    by_enable = collections.Counter(enable for _, _, enable in gates)
    sharing = collections.Counter(by_enable.values())
    print(table(["gates on the net", "enable nets"], [[k, v] for k, v in sorted(sharing.items())]))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tree_split.py SPLIT.tsv INSTANCES.tsv")
    main(sys.argv[1], sys.argv[2])
