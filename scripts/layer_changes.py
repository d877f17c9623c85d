#!/usr/bin/env python3
# ============================================================================
# layer_changes.py : routed layers that differ between two DEF files
# ============================================================================
"""Compares the wires and vias of every net, special nets included, and the
cells, layer by layer, and lists the nets and masks that changed.

Usage: layer_changes.py BASE.def CHANGED.def [--hold LAYER ...]
Exits 1 when a layer named by --hold differs, or when a cell differs.
"""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def read_def(path):
    """Returns cells, and for each net a set of shapes keyed by layer."""
    cells = {}
    shapes = defaultdict(lambda: defaultdict(set))
    lengths = defaultdict(lambda: defaultdict(float))
    via_layers = {}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|VIAS)\s", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if match:
                    cells[match.group(1)] = match.groups()[1:]
            elif section == "VIAS":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    layers = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text))
                    found = re.findall(r"\+\s*RECT\s+(\S+)", text)
                    via_layers[match.group(1)] = sorted({l for group in layers for l in group} | set(found))
            else:
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    continue
                net = (section, match.group(1))
                parse_wiring(text, shapes[net], lengths[net], via_layers)
    return cells, shapes, lengths


def parse_wiring(text, shapes, lengths, via_layers):
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer.startswith("+") or layer == ";":
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        shapes[layer].add(part.split(";")[0].split("+ USE")[0].strip())
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                lengths[layer] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / 1000.0
            previous = (x, y)
        for via in re.findall(r"\)\s+([A-Za-z]\w*)", part):
            for via_layer in via_layers.get(via, [via.split("_")[0]]):
                shapes[via_layer].add(f"{via} {part}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--touched", help="file of the nets whose pins changed")
    arguments = parser.parse_args()

    base_cells, base_shapes, _ = read_def(arguments.base)
    new_cells, new_shapes, new_lengths = read_def(arguments.changed)
    failures = 0

    moved = [n for n in base_cells if n in new_cells and base_cells[n] != new_cells[n]]
    added = [n for n in new_cells if n not in base_cells]
    removed = [n for n in base_cells if n not in new_cells]
    print(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} changed in master, place or orientation")
    if added or removed or moved:
        failures += 1

    per_layer = defaultdict(list)
    for net in set(base_shapes) | set(new_shapes):
        old, new = base_shapes.get(net, {}), new_shapes.get(net, {})
        for layer in set(old) | set(new):
            if old.get(layer, set()) != new.get(layer, set()):
                per_layer[layer].append(net)
    print(f"{'layer':<10} {'nets changed':>12}")
    for layer in sorted(per_layer, key=lambda l: (l.startswith(("Via", "TopVia")), l)):
        print(f"{layer:<10} {len(per_layer[layer]):>12}")
    changed_nets = sorted({net for nets in per_layer.values() for net in nets})
    print(f"nets changed: {len(changed_nets)}")
    if arguments.touched:
        touched = {line.strip().replace("\\", "") for line in open(arguments.touched) if line.strip()}
        moved_aside = [name for _, name in changed_nets if name.replace("\\", "") not in touched]
        print(f"  of which {len(changed_nets) - len(moved_aside)} changed pins and {len(moved_aside)} were moved aside")
    for section, name in changed_nets:
        length = sum(new_lengths.get((section, name), {}).values())
        layers = " ".join(sorted(l for l in per_layer if (section, name) in per_layer[l]))
        print(f"  {name:<40} {length:9.1f} um  {layers}")
    for layer in arguments.hold:
        if per_layer.get(layer):
            print(f"FAIL {layer} changed on {len(per_layer[layer])} nets")
            failures += 1
        else:
            print(f"PASS {layer} unchanged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
