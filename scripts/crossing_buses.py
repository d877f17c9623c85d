#!/usr/bin/env python3
# ============================================================================
# crossing_buses.py : buses that cross the spine edges per channel
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

CHANNELS = ("C0", "C1", "C2")
SIDES = ("W", "E")
ARMS = tuple(channel + side for channel in CHANNELS for side in SIDES)
HORIZONTAL_LAYERS = ("Metal3", "Metal5")
TRACK_PITCH = 0.42

# Macro pins lie on the macro edge, which is also the channel edge.
EDGE_TOLERANCE = 2.0

# A wire on a track keeps the wide-metal spacing from a special wire.
WIRE_HALF_WIDTH = 0.10
WIDE_SPACING = 0.24

SCAN_PINS = ("SCD", "SCE")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdfbb|dll|dlh|s?lgcp)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GENERATED_NET = re.compile(r"^(_\d+_|net\d+|clknet_.*|rebuffer\d+|remap\d+|fanout\d+|split\d+|wire\d+|max_cap\d+)$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
POINT = r"\( (-?\d+) (-?\d+) \)"
SPECIAL_WIRE = re.compile(r"^(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \)"
                          r"(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\S+))?$")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def default_lef_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    files = []
    for name in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
                 "RM_IHPSG13_1P_512x16_c2_bm_bist.lef", "RM_IHPSG13_2P_512x16_c2_bm_bist.lef"):
        platform_copy = os.path.join(platform, name)
        folder = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
        files.append(platform_copy if os.path.exists(platform_copy) else os.path.join(kit, folder, "lef", name))
    return files


def read_lef(paths):
    """Size, pin directions and pin centres of every macro, in um."""
    masters = {}
    for path in paths:
        master = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif keyword == "SIZE":
                if len(words) < 4:
                    raise InputError(f"{path}:{number}: unparsed SIZE line")
                master["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "INPUT", "boxes": []}
                master["pins"][words[1]] = pin
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if len(values) < 4 or len(values) % 2:
                    raise InputError(f"{path}:{number}: unparsed {keyword} line")
                xs, ys = values[0::2], values[1::2]
                pin["boxes"].append((min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END" and len(words) > 1:
                pin = None
    for master in masters.values():
        for pin in master["pins"].values():
            boxes = pin.pop("boxes")
            if boxes:
                pin["centre"] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                 (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
            else:
                pin["centre"] = None
    return masters


# ----------------------------------------------------------------------------
# Placed DEF
# ----------------------------------------------------------------------------
def def_statements(path):
    """Statements of the COMPONENTS, PINS, SPECIALNETS and NETS sections."""
    section = None
    statement = []
    first_line = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if section is None:
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;$", text)
            if match:
                section = match.group(1)
                yield section, None, int(match.group(2)), number
                continue
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
            if match:
                yield "UNITS", None, int(match.group(1)), number
            match = re.match(r"^DIEAREA " + POINT + " " + POINT + " ;$", text)
            if match:
                yield "DIEAREA", None, tuple(int(value) for value in match.groups()), number
            continue
        if text == "END " + section:
            if statement:
                raise InputError(f"{path}:{first_line}: statement without its ';'")
            yield section, None, None, number
            section = None
            continue
        if not statement:
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in {section}: {text[:80]}")
            first_line = number
        statement.append((number, text))
        if text.endswith(";"):
            yield section, statement, None, first_line
            statement = []


def read_def(path):
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "special": [], "nets": {}}
    declared = {}
    found = collections.Counter()
    for section, statement, value, number in def_statements(path):
        if statement is None:
            if section == "UNITS":
                layout["units"] = value
            elif section == "DIEAREA":
                layout["die"] = value
            elif value is not None:
                declared[section] = value
            continue
        found[section] += 1
        scale = layout["units"]
        if scale is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS before {section}")
        text = " ".join(line for _, line in statement)
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|FN|FS|E|W|FE|FW)\b.*;$", text)
            if not match:
                raise InputError(f"{path}:{number}: unplaced or unparsed component: {text[:80]}")
            name, master, _, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "PINS":
            match = re.match(r"^- (\S+) \+ NET (\S+)", text)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            if not match or not placed or not direction:
                raise InputError(f"{path}:{number}: unplaced or unparsed pin: {text[:80]}")
            layout["pins"][match.group(1)] = (direction.group(1), int(placed.group(2)) / scale, int(placed.group(3)) / scale)
        elif section == "SPECIALNETS":
            read_special(path, statement, scale, layout["special"])
        elif section == "NETS":
            match = re.match(r"^- (\S+)((?: \( \S+ \S+ \))*)( \+ .*)? ;$", text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed net: {text[:80]}")
            connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            layout["nets"][match.group(1)] = connections
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != found[section]:
            raise InputError(f"{path}: {section} declares {declared[section]} entries, {found[section]} read")
    if layout["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    return layout


def read_special(path, statement, scale, segments):
    """Straight special wires as (layer, x1, y1, x2, y2) boxes in um."""
    for offset, (number, line) in enumerate(statement):
        body = line.rstrip(";").strip()
        if offset == 0:
            if not re.match(r"^- \S+( \( \S+ \S+ \))*( \+ .*)?$", body):
                raise InputError(f"{path}:{number}: unparsed special net: {body[:80]}")
            continue
        if not body or re.match(r"^\+ (USE|SOURCE|WEIGHT|FIXEDBUMP|PROPERTY) ", body):
            continue
        match = SPECIAL_WIRE.match(body)
        if not match:
            raise InputError(f"{path}:{number}: unparsed special wire: {body[:80]}")
        layer, width, x1, y1, x2, y2, via = match.groups()
        if via is not None or x2 is None:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        width = int(width) / scale
        x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
        half = width / 2
        segments.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))


# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
def read_regions(path):
    regions = {}
    figures = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^set region\((\w+)\) \{([-\d. ]+)\}$", text)
        if match:
            regions[match.group(1)] = tuple(float(value) for value in match.group(2).split())
            continue
        match = re.match(r"^set (\w+) \{([-\d. ]+)\}$", text)
        if match:
            figures[match.group(1)] = tuple(float(value) for value in match.group(2).split())
            continue
        match = re.match(r"^set (\w+) (-?[\d.]+)$", text)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        raise InputError(f"{path}:{number}: unparsed line: {text[:80]}")
    for name in ("spine_north", "spine_south") + CHANNELS:
        if name not in regions or len(regions[name]) != 4:
            raise InputError(f"{path}: region {name} missing")
    if "core" not in figures:
        raise InputError(f"{path}: core missing")
    return regions, figures


def read_adjustments(path):
    adjustments = {}
    for line in open(path):
        match = re.match(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)\s*$", line)
        if not match:
            continue
        layers = match.group(1).split("-")
        first = int(layers[0].replace("Metal", ""))
        last = int(layers[-1].replace("Metal", ""))
        for index in range(first, last + 1):
            adjustments[f"Metal{index}"] = float(match.group(2))
    for layer in HORIZONTAL_LAYERS:
        if layer not in adjustments:
            raise InputError(f"{path}: no layer adjustment for {layer}")
    return adjustments


# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------
def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_position(layout, masters, instance, pin):
    master_name, x, y, orient = layout["components"][instance]
    master = masters[master_name]
    centre = master["pins"][pin]["centre"]
    if centre is None:
        centre = (master["size"][0] / 2, master["size"][1] / 2)
    dx, dy = transform(centre, master["size"], orient)
    return x + dx, y + dy


# ----------------------------------------------------------------------------
# Units and names
# ----------------------------------------------------------------------------
def hierarchy(name):
    """Scopes and leaf of an instance name, split on dots outside brackets."""
    parts = re.split(r"\.(?![^\[]*\])", unescape(name))
    return parts[:-1], parts[-1]


def unit_of(name, master, depth):
    scopes, leaf = hierarchy(name)
    if scopes:
        return ".".join(scopes[:depth])
    if "$_" in leaf or master.startswith("RM_"):
        return "(top)"
    return None


def register_name(name):
    return re.sub(r"\$_.*$", "", unescape(name))


def bus_and_bit(name):
    match = TRAILING_INDEX.search(name)
    if not match:
        return name, ""
    return name[:match.start()], match.group(0)


def short_list(units, limit=3):
    ordered = sorted(units)
    if len(ordered) > limit:
        return ",".join(ordered[:limit]) + f",+{len(ordered) - limit}"
    return ",".join(ordered) if ordered else "-"


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, layout, masters, regions, figures, depth):
        self.layout = layout
        self.masters = masters
        self.depth = depth
        self.spine_left = regions["spine_north"][0]
        self.spine_right = regions["spine_north"][2]
        self.channels = {}
        die_bottom = layout["die"][1] / layout["units"]
        for channel in CHANNELS:
            _, bottom, _, top = regions[channel]
            # The die margin below C2 holds the south pins.
            if abs(bottom - figures["core"][1]) < 1e-3:
                bottom = die_bottom
            self.channels[channel] = (bottom, top)

        for name, (master, *_) in layout["components"].items():
            if master not in masters:
                raise InputError(f"component {name}: master {master} not in the LEF files")

        self.driver = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.positions = {}
        for net, connections in layout["nets"].items():
            points = []
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in layout["pins"]:
                        raise InputError(f"net {net}: port {pin} not in PINS")
                    direction, x, y = layout["pins"][pin]
                    points.append((x, y))
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in layout["components"]:
                    raise InputError(f"net {net}: component {instance} not in COMPONENTS")
                master = masters[layout["components"][instance][0]]
                if pin not in master["pins"]:
                    raise InputError(f"net {net}: pin {pin} not on {layout['components'][instance][0]}")
                points.append(pin_position(layout, masters, instance, pin))
                if master["pins"][pin]["direction"] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.inputs[instance].append(net)
                    self.sinks[net].append((instance, pin))
            self.positions[net] = points
        self.forward_memo = {}
        self.backward_memo = {}

    def region(self, x, y):
        if self.spine_left <= x <= self.spine_right:
            return "spine"
        side = "W" if x < self.spine_left else "E"
        for channel, (bottom, top) in self.channels.items():
            if bottom - EDGE_TOLERANCE <= y <= top + EDGE_TOLERANCE:
                return channel + side
        return "other"

    def master(self, instance):
        return self.layout["components"][instance][0]

    def unit(self, instance):
        return unit_of(instance, self.master(instance), self.depth)

    def transparent(self, instance):
        return REPEATER.match(self.master(instance)) and len(self.inputs[instance]) == 1

    def root(self, net):
        """Net at the start of its chain of buffers and inverters."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, _ = self.driver[net]
            if instance == "PIN" or not self.transparent(instance):
                break
            net = self.inputs[instance][0]
        return net

    def forward_units(self, net):
        """Units of the nearest named cells that the net feeds."""
        if net in self.forward_memo:
            return self.forward_memo[net]
        self.forward_memo[net] = frozenset()
        units = set()
        for instance, pin in self.sinks[net]:
            if pin in SCAN_PINS:
                continue
            unit = self.unit(instance)
            if unit is not None:
                units.add(unit)
                continue
            for output in self.outputs[instance]:
                units |= self.forward_units(output)
        for instance, pin in self.layout["nets"][net]:
            if instance == "PIN" and self.layout["pins"][pin][0] == "OUTPUT":
                units.add("(ports)")
        self.forward_memo[net] = frozenset(units)
        return self.forward_memo[net]

    def backward_units(self, net):
        """Units of the nearest named cells or ports that drive the net."""
        if net in self.backward_memo:
            return self.backward_memo[net]
        self.backward_memo[net] = frozenset()
        units = set()
        if net in self.driver:
            instance, _ = self.driver[net]
            if instance == "PIN":
                units.add("(ports)")
            elif self.unit(instance) is not None:
                units.add(self.unit(instance))
            else:
                for source in self.inputs[instance]:
                    units |= self.backward_units(source)
        self.backward_memo[net] = frozenset(units)
        return self.backward_memo[net]

    def bus(self, net):
        """Bus name, bit and source units of a net, after its repeaters."""
        root = self.root(net)
        driver = self.driver.get(root)
        if driver and driver[0] == "PIN":
            name, bit = bus_and_bit(unescape(driver[1]))
            return name, bit, frozenset({"(ports)"})
        if driver:
            instance, pin = driver
            master = self.master(instance)
            unit = self.unit(instance)
            if SEQUENTIAL.match(master) and unit is not None:
                name, bit = bus_and_bit(register_name(instance))
                return name, bit, frozenset({unit})
            if master.startswith("RM_"):
                name, bit = bus_and_bit(unescape(instance) + "/" + pin)
                return name, bit, frozenset({unit})
        if not GENERATED_NET.match(unescape(root)):
            name, bit = bus_and_bit(unescape(root))
            sources = self.backward_units(root)
            return name, bit, sources
        sources = self.backward_units(root)
        sinks = self.forward_units(root)
        return f"(logic) {short_list(sources, 2)} > {short_list(sinks, 2)}", root, sources

    def cell_unit(self, instance):
        unit = self.unit(instance)
        if unit is not None:
            return unit
        downstream = set()
        for output in self.outputs[instance]:
            downstream |= self.forward_units(output)
        if len(downstream) == 1:
            return next(iter(downstream))
        upstream = set()
        for source in self.inputs[instance]:
            upstream |= self.backward_units(source)
        if len(upstream) == 1:
            return next(iter(upstream))
        return "(shared logic)"


def tracks(bottom, top, edge_x, layer, special):
    """Tracks of a layer across the channel at the edge, before and after special wires."""
    first = math.floor(bottom / TRACK_PITCH) + 1
    last = math.ceil(top / TRACK_PITCH) - 1
    all_tracks = [index * TRACK_PITCH for index in range(first, last + 1)]
    keep = WIDE_SPACING + WIRE_HALF_WIDTH
    blocked = set()
    for shape_layer, x1, y1, x2, y2 in special:
        if shape_layer != layer or not (x1 <= edge_x <= x2):
            continue
        for y in all_tracks:
            if y1 - keep < y < y2 + keep:
                blocked.add(y)
    return len(all_tracks), len(all_tracks) - len(blocked)


# ----------------------------------------------------------------------------
# Crossings and buses
# ----------------------------------------------------------------------------
def find_crossings(design):
    """Nets with pins in an arm and outside it, by arm."""
    # An arm is closed by the macro rows and the core edge, so such a net
    # must cross the spine edge inside the channel.
    crossings = {arm: [] for arm in ARMS}
    partners = {arm: collections.Counter() for arm in ARMS}
    between = collections.Counter()
    pins_elsewhere = 0
    for net, points in design.positions.items():
        places = [design.region(x, y) for x, y in points]
        pins_elsewhere += places.count("other")
        present = set(places)
        for arm in ARMS:
            if arm in present and len(present) > 1:
                crossings[arm].append(net)
                for place in present - {arm}:
                    partners[arm][place] += 1
        for west in (place for place in present if place.endswith("W")):
            for east in (place for place in present if place.endswith("E")):
                between[(west, east)] += 1
    return crossings, partners, between, pins_elsewhere


def group_buses(design, crossings):
    buses = {}
    for arm in ARMS:
        for net in crossings[arm]:
            name, bit, sources = design.bus(net)
            entry = buses.setdefault(name, {"sources": set(), "sinks": set(), "width": set(),
                                            "bits": {each: set() for each in ARMS}, "nets": collections.Counter()})
            entry["sources"] |= sources
            entry["sinks"] |= design.forward_units(design.root(net))
            entry["bits"][arm].add(bit)
            entry["nets"][arm] += 1

    # Width over the whole netlist
    for net in design.layout["nets"]:
        if design.root(net) != net:
            continue
        name, bit, _ = design.bus(net)
        if name in buses:
            buses[name]["width"].add(bit)
    return buses


def edge_tracks(regions, design, special, adjustments):
    """Per arm and layer: tracks, tracks clear of straps, router capacity."""
    capacity = {}
    for arm in ARMS:
        _, bottom, _, top = regions[arm[:2]]
        edge_x = design.spine_left if arm.endswith("W") else design.spine_right
        capacity[arm] = {}
        for layer in HORIZONTAL_LAYERS:
            raw, free = tracks(bottom, top, edge_x, layer, special)
            capacity[arm][layer] = (raw, free, free * (1.0 - adjustments[layer]))
    return capacity


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def print_table(title, header, rows):
    print(title)
    print(header)
    print("-" * len(header))
    for row in rows:
        print(row)
    print()


def print_edges(regions, crossings, capacity):
    rows = []
    for arm in ARMS:
        _, bottom, _, top = regions[arm[:2]]
        metal3, metal5 = capacity[arm]["Metal3"], capacity[arm]["Metal5"]
        raw = metal3[0] + metal5[0]
        free = metal3[1] + metal5[1]
        router = metal3[2] + metal5[2]
        nets = len(crossings[arm])
        rows.append(f"{arm:<6}{top - bottom:>9.2f}{nets:>7}{metal3[0]:>6}{metal5[0]:>6}{raw:>7}"
                    f"{metal5[1]:>9}{free:>7}{router:>8.0f}{nets / free:>10.2f}{nets / router:>10.2f}")
    header = (f"{'edge':<6}{'height':>9}{'nets':>7}{'M3':>6}{'M5':>6}{'tracks':>7}"
              f"{'M5 free':>9}{'free':>7}{'router':>8}{'per free':>10}{'per route':>10}")
    print_table("Nets across each arm edge against its horizontal tracks", header, rows)


def print_partners(partners, between, pins_elsewhere):
    places = ("spine",) + ARMS + ("other",)
    header = f"{'edge':<6}" + "".join(f"{place:>7}" for place in places)
    rows = [f"{arm:<6}" + "".join(f"{partners[arm][place]:>7}" for place in places) for arm in ARMS]
    print_table("Crossing nets by the regions of their other pins", header, rows)

    west_arms = [arm for arm in ARMS if arm.endswith("W")]
    east_arms = [arm for arm in ARMS if arm.endswith("E")]
    header = f"{'':<6}" + "".join(f"{arm:>7}" for arm in east_arms)
    rows = [f"{west:<6}" + "".join(f"{between[(west, east)]:>7}" for east in east_arms) for west in west_arms]
    rows.append(f"Pins outside every channel arm and the spine: {pins_elsewhere}")
    print_table("Nets with pins in a west arm and in an east arm", header, rows)


def print_buses(channel, buses, crossings, limit):
    west, east = channel + "W", channel + "E"
    entries = [(name, entry) for name, entry in buses.items() if entry["nets"][west] or entry["nets"][east]]
    entries.sort(key=lambda item: (-(len(item[1]["bits"][west]) + len(item[1]["bits"][east])), item[0]))

    def figures(group):
        return (f"{sum(len(entry['bits'][west]) for _, entry in group):>8}{sum(entry['nets'][west] for _, entry in group):>8}"
                f"{sum(len(entry['bits'][east]) for _, entry in group):>8}{sum(entry['nets'][east] for _, entry in group):>8}")

    rows = []
    for name, entry in entries[:limit]:
        rows.append(f"{name[:43]:<44}{short_list(entry['sources'], 2)[:21]:<22}{short_list(entry['sinks'], 3)[:37]:<38}"
                    f"{len(entry['width']):>6}" + figures([(name, entry)]))
    if entries[limit:]:
        rows.append(f"{f'{len(entries) - limit} more buses':<110}" + figures(entries[limit:]))
    rows.append(f"{'all buses':<110}" + figures(entries))
    header = (f"{'bus':<44}{'source':<22}{'sinks':<38}{'width':>6}"
              f"{'bits W':>8}{'nets W':>8}{'bits E':>8}{'nets E':>8}")
    print_table(f"Buses across the spine edges in {channel}, by crossing bits", header, rows)


def print_cells(design):
    area = collections.defaultdict(collections.Counter)
    for instance, (master, x, y, orient) in design.layout["components"].items():
        if master.startswith("RM_") or master.startswith("sg13g2_tie"):
            continue
        width, height = design.masters[master]["size"]
        dx, dy = transform((width / 2, height / 2), (width, height), orient)
        area[design.cell_unit(instance)][design.region(x + dx, y + dy)] += width * height
    places = ARMS + ("spine", "other")
    header = f"{'unit':<28}" + "".join(f"{place:>9}" for place in places) + f"{'total':>9}"
    rows = [f"{unit[:27]:<28}" + "".join(f"{area[unit][place]:>9.0f}" for place in places) + f"{sum(area[unit].values()):>9.0f}"
            for unit in sorted(area)]
    print_table("Standard-cell area of each unit by region in um2 (unnamed logic counts with the unit it feeds)",
                header, rows)


def main():
    parser = argparse.ArgumentParser(description="Nets and buses that cross the spine edges in each channel.")
    parser.add_argument("def_file", help="placed DEF, e.g. 4_cts.def")
    parser.add_argument("regions", help="2_floorplan_regions.tcl of the same build")
    parser.add_argument("--route-settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "route.tcl"),
                        help="Tcl file with the global router's layer adjustments")
    parser.add_argument("--lef", nargs="+", help="LEF files with every master (default: kit views)")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--rows", type=int, default=25, help="bus rows printed per channel")
    parser.add_argument("--channel", choices=CHANNELS, action="append", help="channels to list (default: all)")
    arguments = parser.parse_args()

    try:
        regions, figures = read_regions(arguments.regions)
        adjustments = read_adjustments(arguments.route_settings)
        masters = read_lef(arguments.lef or default_lef_files())
        layout = read_def(arguments.def_file)
        design = Design(layout, masters, regions, figures, arguments.depth)
    except (OSError, InputError, ValueError, KeyError) as error:
        print(f"crossing_buses.py: {error}", file=sys.stderr)
        return 1

    crossings, partners, between, pins_elsewhere = find_crossings(design)
    buses = group_buses(design, crossings)
    capacity = edge_tracks(regions, design, layout["special"], adjustments)

    print(f"{arguments.def_file}: {len(layout['nets'])} nets, {len(layout['components'])} components")
    print(f"Spine edges at x = {design.spine_left:.2f} um (west) and {design.spine_right:.2f} um (east)")
    print("Tracks lie at multiples of 0.42 um strictly between the macro rows. Free tracks leave out those")
    print("within spacing of a Metal5 strap or other special wire across the edge, and the router column")
    print("applies the global router's layer adjustments to them.")
    print()
    print_edges(regions, crossings, capacity)
    print_partners(partners, between, pins_elsewhere)
    for channel in arguments.channel or CHANNELS:
        print_buses(channel, buses, crossings, arguments.rows)
    print_cells(design)
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
