# ============================================================================
# layout_read.py : DEF, LEF and Tcl settings reader for checks
# ============================================================================

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LEF_FILES = [
    os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"),
]


def read_macros(paths=LEF_FILES):
    """Size and class of every LEF macro, in um."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Die, components, pins, blockages and scan-related nets of a DEF."""
    layout = {"units": 1000, "die": None, "components": [], "pins": [], "blockages": [], "nets": {}}
    section = None
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout["units"] = int(units.group(1))
    scale = float(layout["units"])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if die:
        layout["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M):
        for entry in match.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            component = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None, "orient": None}
            if placed:
                component["status"] = placed.group(1)
                component["x"] = int(placed.group(2)) / scale
                component["y"] = int(placed.group(3)) / scale
                component["orient"] = placed.group(4)
            layout["components"].append(component)

    for match in re.finditer(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M):
        for entry in match.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"name": words[1], "layers": [], "x": None, "y": None, "use": None}
            for layer in re.finditer(r"\+ LAYER (\S+)", entry):
                pin["layers"].append(layer.group(1))
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if placed:
                pin["x"] = int(placed.group(2)) / scale
                pin["y"] = int(placed.group(3)) / scale
            use = re.search(r"\+ USE (\w+)", entry)
            if use:
                pin["use"] = use.group(1)
            layout["pins"].append(pin)

    for match in re.finditer(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M):
        for entry in match.group(1).split(";"):
            rect = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if rect:
                layout["blockages"].append(tuple(int(value) / scale for value in rect.groups()))

    for match in re.finditer(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M):
        for entry in match.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layout["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return layout


def read_tcl_settings(path):
    """Plain 'set name value' lines of a Tcl file, as strings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_regions(path):
    """Regions and figures written by the floorplan script."""
    regions = {}
    figures = {}
    for line in open(path):
        match = re.match(r"set region\((\w+)\) \{(.*)\}", line)
        if match:
            regions[match.group(1)] = tuple(float(value) for value in match.group(2).split())
            continue
        match = re.match(r"set (\w+) \{(.*)\}", line)
        if match:
            figures[match.group(1)] = tuple(float(value) for value in match.group(2).split())
            continue
        match = re.match(r"set (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return regions, figures
