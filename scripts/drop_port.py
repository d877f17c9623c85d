#!/usr/bin/env python3
# ============================================================================
# drop_port.py : netlist copy without one output port
# ============================================================================
"""Writes a flat netlist without the named output bus, keeping its drivers.

Usage: drop_port.py PORT NETLIST.v > COPY.v
"""

import re
import sys


def main():
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    name = re.escape(port)
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r"\s*,?\s*\b" + name + r"\b\s*,?", lambda w: "," if w.group(0).strip().startswith(",") and w.group(0).strip().endswith(",") else "", m.group(2), count=1) + ");", text, count=1, flags=re.S)
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", lambda m: " wire " + (m.group(1) or "") + port + "_dropped;", text, flags=re.M)
    text = re.sub(r"(?<![\w\\])" + name + r"(?=\s*\[|\s*[,;)\s])", port + "_dropped", text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
