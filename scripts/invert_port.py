#!/usr/bin/env python3
# ============================================================================
# invert_port.py : netlist copy with one output port inverted
# ============================================================================
"""Swaps the buffer or inverter that drives an output port for its opposite.

Usage: invert_port.py PORT NETLIST.v > COPY.v
The copy differs from the design in one gate, so an equivalence check must
fail on it. Exits 1 when the port has no such driver.
"""

import re
import sys

OPPOSITE = {"buf": ("inv", "X", "Y"), "inv": ("buf", "Y", "X")}


def main():
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    driver = re.compile(r"\b(sg13g2_(buf|inv)_(\d+))(\s+\S+\s*\([^;]*?\.(X|Y)\(" + re.escape(port) + r"\)[^;]*;)", re.S)
    match = driver.search(text)
    if match is None:
        sys.exit(f"invert_port: no buffer or inverter drives {port}")

    kind, strength, instance = match.group(2), match.group(3), match.group(4)
    other, pin, other_pin = OPPOSITE[kind]
    instance = instance.replace(f".{pin}({port})", f".{other_pin}({port})")
    text = text[:match.start()] + f"sg13g2_{other}_{strength}" + instance + text[match.end():]
    sys.stderr.write(f"invert_port: {match.group(1)} driving {port} is now sg13g2_{other}_{strength}\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
