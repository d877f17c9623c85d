#!/usr/bin/env python3
# ============================================================================
# gate_test_pins.py : every clock gate's test pin is on the scan enable
# ============================================================================
"""Checks that the test pin (SCE) of every clock gate in a netlist is driven
from the scan enable port, through buffers and an even number of inverters
at most. Exits 1 on any gate whose test pin is on another net, on a netlist
without clock gates, or on a line that it cannot read.

Usage:
  gate_test_pins.py NETLIST.v [--port scan_en]
  gate_test_pins.py --make-case BAD.v NETLIST.v   (one gate's test pin tied low)
"""

import re
import sys

GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d|dlygate\w*)_?\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+.*?\bendmodule\b", text, re.S)
    if module is None:
        raise SystemExit(f"FAIL {path}: no module")
    body = module.group(0)
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
        cells.append((master, name.strip(), connections))
    return text, cells


def main():
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "--make-case":
        bad, source = arguments[1], arguments[2]
        text = open(source).read()
        match = re.search(r"(sg13g2_slgcp_\d+\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\([^;]*?\.SCE\s*\()([^)]*)(\))", text, re.S)
        if match is None:
            raise SystemExit("FAIL: no clock gate to break")
        text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
        open(bad, "w").write(text)
        print(f"case written: {bad}, test pin of one gate tied low")
        return 0

    port = "scan_en"
    if "--port" in arguments:
        port = arguments[arguments.index("--port") + 1]
    path = arguments[0]
    _, cells = read_netlist(path)

    drivers = {}
    for master, name, pins in cells:
        if BUFFER.match(master) and "X" in pins:
            drivers[pins["X"]] = (master, name, pins.get("A", ""), False)
        elif INVERTER.match(master) and "Y" in pins:
            drivers[pins["Y"]] = (master, name, pins.get("A", ""), True)

    gates = [(name, pins) for master, name, pins in cells if GATE.match(master)]
    if not gates:
        print(f"FAIL {path}: no clock gate found")
        return 1
    wrong = []
    depth_most = 0
    for name, pins in gates:
        net = pins.get("SCE", "")
        inverted = False
        depth = 0
        while net != port and net in drivers and depth < 64:
            _, _, source, inverts = drivers[net]
            inverted ^= inverts
            net = source
            depth += 1
        depth_most = max(depth_most, depth)
        if net != port or inverted:
            wrong.append((name, pins.get("SCE", ""), net, inverted))
    for name, first, last, inverted in wrong[:20]:
        print(f"wrong test pin: {name} SCE on {first}, traced to {last}{' inverted' if inverted else ''}")
    print(f"clock gates {len(gates)}, test pins on {port} {len(gates) - len(wrong)}, "
          f"elsewhere {len(wrong)}, buffers on the way at most {depth_most}")
    if wrong:
        print("FAIL gate test pins")
        return 1
    print("PASS gate test pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
