#!/usr/bin/env python3
# ============================================================================
# gated_registers.py : clock gates of a synthesized netlist and their registers
# ============================================================================
"""Counts the clock gates of a synthesized netlist, those of the RTL (inside a
clock_gate wrapper, u_gate.u_cell) and those that synthesis made on register
enables, and the register bits behind each kind, by unit (the first level of
the instance name). Prints reStructuredText tables.

Usage: gated_registers.py SYNTH_NETLIST.v
Exits 1 on a netlist without flops or clock gates.
"""

import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "top"
    first = name.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", first)


def main(path):
    text = open(path).read()
    gates = {}
    flops = []
    for master, name, body in CELL.findall(text):
        pins = dict(PIN.findall(body))
        name = name.strip().lstrip("\\")
        if master.startswith("sg13g2_slgcp"):
            gates[pins.get("GCLK", "")] = name
        elif re.match(r"sg13g2_s?df", master):
            flops.append((name, pins.get("CLK", "")))
    if not flops or not gates:
        sys.exit(f"{path}: no flops or no clock gates found")

    rtl_gates = {net: name for net, name in gates.items() if name.endswith("u_gate.u_cell")}
    made_gates = {net: name for net, name in gates.items() if net not in rtl_gates}
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    per_gate = collections.Counter()
    for name, clock in flops:
        row = by_unit[unit_of(name)]
        row[0] += 1
        enable = "$_DFFE_" in name
        row[1] += enable
        if clock in made_gates:
            row[2] += 1
            per_gate[clock] += 1
        elif clock in rtl_gates:
            row[3] += 1
        elif enable:
            row[4] += 1

    sizes = collections.Counter(per_gate.values())
    print(f"clock gates: {len(gates)} ({len(rtl_gates)} of the RTL, {len(made_gates)} on register enables)")
    print("bits behind a gate on an enable: " + ", ".join(f"{bits}: {count}" for bits, count in sorted(sizes.items())))
    print()
    rule = "=================  =====  ========  ===============  ===============  ================="
    print(rule)
    print(f"{'Unit':17}  {'Bits':>5}  {'Enables':>8}  {'Behind new gate':>15}  {'Behind RTL gate':>15}  {'Enable, ungated':>17}")
    print(rule)
    totals = [0, 0, 0, 0, 0]
    for unit in sorted(by_unit, key=lambda u: -by_unit[u][0]):
        row = by_unit[unit]
        totals = [a + b for a, b in zip(totals, row)]
        print(f"{unit:17}  {row[0]:>5}  {row[1]:>8}  {row[2]:>15}  {row[3]:>15}  {row[4]:>17}")
    print(f"{'total':17}  {totals[0]:>5}  {totals[1]:>8}  {totals[2]:>15}  {totals[3]:>15}  {totals[4]:>17}")
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gated_registers.py SYNTH_NETLIST.v")
    main(sys.argv[1])
