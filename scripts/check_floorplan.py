#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan targets
# ============================================================================
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --regions REGIONS.tcl --setup SETUP.tcl [--legal]
Exits 1 on any miss and lists each one.
"""

import argparse
import re
import sys

from layout_read import read_def, read_macros, read_regions, read_tcl_settings

# Targets of the Block Specification, section 7
UTILIZATION = 0.56
ASPECT = (1.45, 1.55)
GRID_TOLERANCE = 0.001
LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
PINS_SOUTH = {"N", "FN"}
MACRO_COUNTS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_512x16_c2_bm_bist": 4,
    "RM_IHPSG13_2P_512x16_c2_bm_bist": 2,
}
EDGES = [
    ("west", r"core_clk|core_rst_n|smp_.*|upd_.*"),
    ("south", r"tpl_.*"),
    ("north", r"ahb_clk|ahb_rst_n|h[a-z]+"),
    ("east", r"test_mode|scan_en|scan_in|scan_out"),
]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
SCAN_CHAINS = 8
GRID = 0.005


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, text):
        if not ok:
            self.misses.append(text)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def macro_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layer_range(text):
    low, high = text.split("-")
    return int(low.replace("Metal", "")), int(high.replace("Metal", ""))


def check_outline(report, figures, die, settings):
    core = figures["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = figures["std_area"] / (width * height - figures["macro_area"])
    print(f"core {width:.2f} x {height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"starting utilization {100 * utilization:.2f}%")
    report.check(utilization >= UTILIZATION,
                 f"starting utilization {100 * utilization:.2f}% is below {100 * UTILIZATION:.1f}%")
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    report.check(abs(width - frozen[0]) <= GRID_TOLERANCE and abs(height - frozen[1]) <= GRID_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um differs from the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    margins = (float(settings["core_margin_x"]), float(settings["core_margin_y"]))
    die_frozen = (frozen[0] + 2 * margins[0], frozen[1] + 2 * margins[1])
    die_size = (die[2] - die[0], die[3] - die[1])
    report.check(abs(die_size[0] - die_frozen[0]) <= GRID_TOLERANCE and abs(die_size[1] - die_frozen[1]) <= GRID_TOLERANCE,
                 f"die {die_size[0]:.2f} x {die_size[1]:.2f} um differs from the frozen {die_frozen[0]:.2f} x {die_frozen[1]:.2f} um")
    report.check(ASPECT[0] <= die_size[0] / die_size[1] <= ASPECT[1],
                 f"die aspect ratio {die_size[0] / die_size[1]:.3f} lies outside {ASPECT[0]} to {ASPECT[1]}")
    report.check(die[0] <= core[0] and die[1] <= core[1] and die[2] >= core[2] and die[3] >= core[3],
                 "core lies outside the die")
    return core


def check_macros(report, layout, masters, core, settings, regions):
    pin_halo = float(settings["pin_halo"])
    side_halo = float(settings["side_halo"])
    boxes = []
    counts = {name: 0 for name in MACRO_COUNTS}
    for component in layout["components"]:
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK":
            continue
        name = component["name"]
        if component["master"] in counts:
            counts[component["master"]] += 1
        if component["x"] is None:
            report.check(False, f"macro {name} is not placed")
            continue
        box = macro_box(component, master["size"])
        report.check(component["orient"] in LEGAL_ORIENTS, f"macro {name} is turned ({component['orient']})")
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed")
        report.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                     f"macro {name} lies outside the core")
        report.check(abs(round(component["x"] / GRID) * GRID - component["x"]) < 1e-6 and abs(round(component["y"] / GRID) * GRID - component["y"]) < 1e-6,
                     f"macro {name} is off the manufacturing grid")
        south = component["orient"] in PINS_SOUTH
        pin_strip = (box[0], box[1] - pin_halo, box[2], box[1]) if south else (box[0], box[3], box[2], box[3] + pin_halo)
        channel = [key for key, area in regions.items() if key.startswith("C") and overlap(pin_strip, area)]
        report.check(bool(channel), f"macro {name} faces its pins away from every channel")
        halo = (box[0] - side_halo, box[1] - (pin_halo if south else side_halo),
                box[2] + side_halo, box[3] + (side_halo if south else pin_halo))
        boxes.append((name, box, halo))
    for master, count in MACRO_COUNTS.items():
        report.check(counts[master] == count, f"{counts[master]} of {master}, expected {count}")
    for index, (name, box, _) in enumerate(boxes):
        for other, other_box, _ in boxes[index + 1:]:
            report.check(not overlap(box, other_box), f"macros {name} and {other} overlap")
    return boxes


def covered(box, blockages):
    """Whether the union of the blockages covers box, on a 1 um raster."""
    x = box[0] + 0.5
    while x < box[2]:
        y = box[1] + 0.5
        while y < box[3]:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
            y += 1.0
        x += 1.0
    return True


def check_keep_outs(report, layout, masters, boxes, legal, core):
    for name, box, halo in boxes:
        halo = (max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3]))
        ring = [(halo[0], halo[1], halo[2], box[1]), (halo[0], box[3], halo[2], halo[3]),
                (halo[0], box[1], box[0], box[3]), (box[2], box[1], halo[2], box[3])]
        nearby = [b for b in layout["blockages"] if overlap(b, halo)]
        report.check(all(covered(part, nearby) for part in ring if part[2] > part[0] and part[3] > part[1]),
                     f"the halo of {name} is not kept out of placement")
    if not legal:
        return
    intruders = 0
    first = None
    for component in layout["components"]:
        master = masters.get(component["master"])
        if not master or master["class"] != "CORE" or component["x"] is None:
            continue
        cell = macro_box(component, master["size"])
        for name, _, halo in boxes:
            if overlap(cell, halo):
                intruders += 1
                first = first or f"{component['name']} in the halo of {name}"
    report.check(intruders == 0, f"{intruders} cells inside macro halos, such as {first}")


def check_pins(report, layout, die, settings):
    low, high = layer_range(settings["signal_layers"])
    allowed = {f"Metal{index}" for index in range(low, high + 1)} & SIGNAL_LAYERS
    for pin in layout["pins"]:
        name = re.sub(r"\[\d+\]$", "", pin["name"])
        if pin["use"] in ("POWER", "GROUND"):
            report.check(all(layer == SUPPLY_LAYER for layer in pin["layers"]),
                         f"supply pin {pin['name']} is not on {SUPPLY_LAYER}")
            continue
        report.check(bool(pin["layers"]) and all(layer in allowed for layer in pin["layers"]),
                     f"pin {pin['name']} on {pin['layers']}, outside {settings['signal_layers']}")
        if pin["x"] is None:
            report.check(False, f"pin {pin['name']} is not placed")
            continue
        side = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        edge = min(side, key=side.get)
        wanted = next((target for target, pattern in EDGES if re.fullmatch(pattern, name)), None)
        report.check(wanted is not None, f"pin {pin['name']} has no planned edge")
        report.check(wanted is None or edge == wanted, f"pin {pin['name']} on the {edge} edge, planned {wanted}")


def check_layers(report, settings, def_text):
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        report.check(high <= 5, f"{key} {settings[key]} reach above Metal5")
    report.check(" TopMetal2 " not in def_text, "the layout uses TopMetal2")


def check_scan(report, layout, settings):
    masters = {component["name"]: component["master"] for component in layout["components"]}
    loads = dict(layout["nets"])
    q_net = {}
    repeater_out = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            master = masters.get(instance, "")
            if pin == "Q":
                q_net[instance] = net
            if pin == "X" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                repeater_out[instance] = (net, 0)
            if pin == "Y" and master.startswith("sg13g2_inv"):
                repeater_out[instance] = (net, 1)

    def through_buffers(net, inverted=0):
        """The nets that a signal reaches through repair buffers and inverter pairs."""
        reached = [net] if not inverted else []
        for instance, pin in loads.get(net, []):
            if pin == "A" and instance in repeater_out:
                out, flip = repeater_out[instance]
                reached += through_buffers(out, inverted ^ flip)
        return reached

    chains = []
    for index in range(SCAN_CHAINS):
        start = next((net for net, pins in loads.items() if ("PIN", f"scan_in[{index}]") in pins), None)
        if start is None:
            report.check(False, f"scan_in[{index}] drives nothing: chain {index} is not stitched")
            continue
        net = start
        length = 0
        last = None
        seen = set()
        while True:
            following = [instance for each in through_buffers(net) for instance, pin in loads[each] if pin == "SCD"]
            if len(following) != 1:
                break
            last = following[0]
            if last in seen:
                report.check(False, f"scan chain {index} loops at {last}")
                break
            seen.add(last)
            length += 1
            net = q_net.get(last)
            if net is None:
                break
        reaches_out = net is not None and any(("PIN", f"scan_out[{index}]") in loads.get(each, []) for each in through_buffers(net))
        report.check(reaches_out, f"scan chain {index} does not reach scan_out[{index}]")
        report.check(last is None or not re.search(settings["sync_first_stage"], last),
                     f"scan chain {index} ends on the synchronizer first stage {last}")
        chains.append(length)
    if len(chains) == SCAN_CHAINS:
        core = chains[:SCAN_CHAINS - 1]
        report.check(max(core) - min(core) <= 1, f"core chains unbalanced: {core}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--legal", action="store_true", help="the placement is legalized: no cell may lie in a halo")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    regions, figures = read_regions(arguments.regions)
    settings = read_tcl_settings(arguments.setup)
    masters = read_macros()
    report = Report()

    core = check_outline(report, figures, layout["die"], settings)
    boxes = check_macros(report, layout, masters, core, settings, regions)
    check_keep_outs(report, layout, masters, boxes, arguments.legal, core)
    check_pins(report, layout, layout["die"], settings)
    check_layers(report, settings, open(arguments.def_file).read())
    chains = check_scan(report, layout, settings)

    print(f"macros {len(boxes)}, pins {len(layout['pins'])}, scan chains {chains}")
    for miss in report.misses:
        print(f"MISS {miss}")
    print("floorplan check " + ("failed" if report.misses else "passed"))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
