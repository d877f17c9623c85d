#!/usr/bin/env python3
# ============================================================================
# def_move_pin.py : copy of a DEF with one pin moved to another net
# ============================================================================
"""Makes a bad input for a check: the connection INSTANCE PIN leaves its net
and joins NET. Wires are left as they are.

Usage: def_move_pin.py IN.def OUT.def INSTANCE PIN NET
"""

import re
import sys

source, target, instance, pin, net = sys.argv[1:6]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
connection = f"( {instance} {pin} )"
if nets.count(connection) != 1:
    raise SystemExit(f"def_move_pin: {connection} found {nets.count(connection)} times")
nets = nets.replace(connection, "", 1)
header = re.search(r"\n\s*- " + re.escape(net) + r"\s", nets)
if not header:
    raise SystemExit(f"def_move_pin: no net {net}")
nets = nets[:header.end()] + connection + " " + nets[header.end():]
open(target, "w").write(text[:start] + nets + text[end:])
