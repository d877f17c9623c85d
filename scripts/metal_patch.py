#!/usr/bin/env python3
# ============================================================================
# metal_patch.py : revision 2 patch mapped onto the base's spare cells
# ============================================================================
"""Writes the revision 2 change as connections of spare cells in the routed
revision 1 netlist.

The patch reuses nets that the netlist already has. Each one is found by its
function, on bit-parallel random simulation of the netlist with the kit's
Liberty functions, and not by its name, since repair renames buffered nets.
The patched logic is simulated again against the revision 2 functions before
anything is written.

Usage: metal_patch.py NETLIST.v DEF OUT.tcl REPORT.txt
"""

import os
import random
import re
import sys
from collections import defaultdict

LIBERTY = os.path.join(os.environ["PDK_ROOT"],
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
LANES = 2048
MASK = (1 << LANES) - 1
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp|lgcp)|^RM_")
SYNTHESIS_NET = re.compile(r"^_\d+_$")


# ----------------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", match.group(3)):
            pins[pin.group(1)] = (pin.group(2) or "").strip()
        cells[match.group(2).lstrip("\\").strip()] = (match.group(1), pins)
    return cells


def read_functions():
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(LIBERTY):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def read_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return locations


def to_python(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: 'v["%s"]' % m.group(1), expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, pattern):
        found = [n for n, (c, p) in self.cells.items() if re.match(pattern, n) and "Q" in p]
        if len(found) != 1:
            raise SystemExit(f"metal_patch: {len(found)} registers match {pattern}")
        return found[0]

    def q(self, pattern):
        return self.cells[self.register(pattern)][1]["Q"]

    def inverted(self, pattern):
        """A register that resets to 1 on a cell that only resets to 0 holds
        its complement."""
        name = self.register(pattern)
        return bool(re.search(r"\$_DFFE?_[PN][PN]1", name)) and "SET_B" not in self.cells[name][1]

    def d(self, pattern):
        return self.cells[self.register(pattern)][1]["D"]

    def cone(self, net, depth):
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver or level >= depth:
                continue
            cell, pins = self.cells[self.driver[current][0]]
            if SEQUENTIAL.search(cell):
                continue
            stack.extend((n, level + 1) for p, n in pins.items() if p not in OUTPUT_PINS and n)
        return seen


class Simulation:
    """Random values on every register output and port, logic evaluated on
    demand, with chosen nets forced."""

    def __init__(self, netlist, seed, forced=None):
        self.netlist = netlist
        self.seed = seed
        self.random = random.Random(seed)
        self.value = dict(forced or {})

    def free(self, net):
        return random.Random(f"{self.seed}:{net}").getrandbits(LANES)

    def force(self, net, value):
        self.value[net] = value & MASK

    def lanes(self, probability):
        word = 0
        for lane in range(LANES):
            if self.random.random() < probability:
                word |= 1 << lane
        return word

    def get(self, net):
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in netlist.driver:
                self.value[current] = self.free(current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.cells[name]
            if cell == "sg13g2_tielo":
                self.value[current] = 0
            elif cell == "sg13g2_tiehi":
                self.value[current] = MASK
            elif SEQUENTIAL.search(cell):
                self.value[current] = self.free(current)
            else:
                inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
                missing = [n for n in inputs.values() if n and n not in self.value]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, pin)
                if key not in netlist.compiled:
                    netlist.compiled[key] = to_python(netlist.functions[cell][pin])
                self.value[current] = netlist.compiled[key]({p: self.value[n] if n else 0 for p, n in inputs.items()})
            stack.pop()
        return self.value[net]


def bits(values, bit):
    return sum(((value >> bit) & 1) << lane for lane, value in enumerate(values))


def matches(netlist, simulation, nets, target, exclude=()):
    """Nets equal to target or to its complement, synthesis names first."""
    found = []
    for net in nets:
        if net in exclude:
            continue
        value = simulation.get(net)
        if value == target:
            found.append((net, False))
        elif value == (~target) & MASK:
            found.append((net, True))
    found.sort(key=lambda item: (not SYNTHESIS_NET.match(item[0]), item[1], item[0]))
    return found


def one(found, what):
    if not found:
        raise SystemExit(f"metal_patch: no net found for {what}")
    return found[0]


# ----------------------------------------------------------------------------
# Existing nets of the patch
# ----------------------------------------------------------------------------
def find_nets(netlist, near):
    nets = {}
    inverse = lambda value: (~value) & MASK

    # Raw scale: ((product + 256) >> 9), with long carry runs in half the lanes
    simulation = Simulation(netlist, 11)
    chooser = random.Random(11)
    products = []
    for lane in range(LANES):
        product = chooser.getrandbits(25)
        if lane % 2:
            product |= ((1 << chooser.randint(9, 25)) - 1) & ~0xFF
        products.append(product)
    for bit in range(8, 25):
        simulation.force(netlist.q(r"u_median_scale\.product\[%d\]\$" % bit), bits(products, bit))
    raw = [((product + 256) >> 9) & 0xFFFF for product in products]
    nets["scale_work"] = [netlist.q(r"u_median_scale\.scale_work\[%d\]\$" % bit) for bit in range(16)]
    nets["scale_work_inverted"] = [netlist.inverted(r"u_median_scale\.scale_work\[%d\]\$" % bit) for bit in range(16)]
    nets["raw"] = []
    for bit in range(16):
        cone = netlist.cone(netlist.d(r"u_median_scale\.scale_work\[%d\]\$" % bit), 12)
        found = matches(netlist, simulation, cone, bits(raw, bit), set(nets["scale_work"]))
        nets["raw"].append(one(sorted(found, key=lambda item: near(item[0])), f"raw scale bit {bit}"))
    nets["finish"] = netlist.q(r"u_median_scale\.finish\$")

    # STATUS read select and the terms of the write that clears singular
    simulation = Simulation(netlist, 12)
    address = [netlist.q(r"u_ahb_regs\.u_bridge\.address\[%d\]\$" % bit) for bit in range(8)]
    offsets = [2 if simulation.random.random() < 0.6 else simulation.random.getrandbits(8) for _ in range(LANES)]
    for bit in range(8):
        simulation.force(address[bit], bits(offsets, bit))
    value = [simulation.get(net) for net in address]
    status = MASK
    for bit in range(8):
        status &= value[bit] if bit == 1 else inverse(value[bit])
    acc_wait = simulation.get(netlist.q(r"u_ahb_regs\.u_registers\.acc_wait\$"))
    access = simulation.get(netlist.q(r"u_ahb_regs\.u_bridge\.access\$"))
    write = simulation.get(netlist.q(r"u_ahb_regs\.u_bridge\.write\$"))
    select = status & inverse(acc_wait)
    cone = netlist.cone(netlist.d(r"u_ahb_regs\.u_bridge\.hold_rdata\[3\]\$"), 10)
    nets["select"] = one(matches(netlist, simulation, cone, select), "STATUS read select")
    clear = status & access & write
    wdata3 = netlist.q(r"u_ahb_regs\.u_bridge\.wdata\[3\]\$")
    nets["wdata4"] = netlist.q(r"u_ahb_regs\.u_bridge\.wdata\[4\]\$")
    singular_d = netlist.d(r"u_ahb_regs\.u_registers\.singular\$")
    target = simulation.get(wdata3) & clear
    terms = None
    for net, inverted in matches(netlist, simulation, netlist.cone(singular_d, 3), target):
        cell, pins = netlist.cells[netlist.driver[net][0]]
        inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
        rest = [n for n in inputs if simulation.get(n) != simulation.get(wdata3)]
        if len(rest) == len(inputs) - 1:
            product = MASK
            for n in rest:
                product &= simulation.get(n)
            if product == clear:
                terms = rest
                break
    if not terms or len(terms) > 3:
        raise SystemExit("metal_patch: the clear of singular is not a gate of wdata[3] and one to three terms")
    nets["clear_terms"] = terms
    nets["reset_of"] = netlist.register(r"u_ahb_regs\.u_registers\.singular\$")

    # Read data bit 4 where hold_rdata[4] loads it: F0 and F1 are its next
    # state with the register at 0 and at 1
    hold4 = netlist.register(r"u_ahb_regs\.u_bridge\.hold_rdata\[4\]\$")
    hold4_q = netlist.cells[hold4][1]["Q"]
    hold4_d = netlist.cells[hold4][1]["D"]
    low = Simulation(netlist, 13, {hold4_q: 0})
    high = Simulation(netlist, 13, {hold4_q: MASK})
    f0 = low.get(hold4_d)
    f1 = high.get(hold4_d)
    load = inverse(f0 ^ f1)
    if load == 0 or load == MASK:
        raise SystemExit("metal_patch: hold_rdata[4] never or always loads under simulation")
    # The pin to patch is the one, nearest the register, at which a set term
    # joined to its net (or cleared from it, if the pin carries the read data
    # inverted) sets the register's next state where it loads, and leaves it
    # where it holds. Each input pin of the gates in the D cone is tried, by
    # simulation with a random term.
    term = Simulation(netlist, 14).lanes(0.3)
    expected = (load & (f0 | term)) | (inverse(load) & low.get(hold4_q))
    expected_high = (load & (f0 | term)) | (inverse(load) & MASK)
    depth_of = {hold4_d: 0}
    order = [hold4_d]
    for net in order:
        if net not in netlist.driver or depth_of[net] >= 8:
            continue
        cell, pins = netlist.cells[netlist.driver[net][0]]
        if SEQUENTIAL.search(cell):
            continue
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS and source and source not in depth_of:
                depth_of[source] = depth_of[net] + 1
                order.append(source)
    candidates = []
    for net in order:
        if net not in netlist.driver:
            continue
        gate_name = netlist.driver[net][0]
        cell, pins = netlist.cells[gate_name]
        if SEQUENTIAL.search(cell):
            continue
        for pin, source in sorted(pins.items()):
            if pin in OUTPUT_PINS or not source or source == hold4_q:
                continue
            for inverted in (False, True):
                cells = dict(netlist.cells)
                changed = dict(pins)
                changed[pin] = "metal_patch_probe"
                cells[gate_name] = (cell, changed)
                probe = Netlist(cells, netlist.functions)
                good = True
                for state, want in ((0, expected), (MASK, expected_high)):
                    base = Simulation(netlist, 13, {hold4_q: state})
                    value = base.get(source)
                    trial = Simulation(probe, 13, {hold4_q: state})
                    trial.force("metal_patch_probe", value & inverse(term) if inverted else value | term)
                    if trial.get(hold4_d) != want:
                        good = False
                        break
                if good:
                    candidates.append((depth_of[net], gate_name, pin, source, inverted))
        if candidates:
            break
    if not candidates:
        raise SystemExit("metal_patch: no read data pin at hold_rdata[4] takes the STATUS bit")
    _, gate, pin, source, inverted = sorted(candidates)[0]
    nets["rdata4_gate"] = gate
    nets["rdata4_pin"], nets["rdata4_net"], nets["rdata4_inverted"] = pin, source, inverted

    # ID load of hrdata: the next state of bit 0 with its register and its
    # read data at 0, since only the ID sets it then
    simulation = Simulation(netlist, 14)
    for port, probability in (("hsel", 0.9), ("hready", 0.9), ("htrans[1]", 0.9), ("hsize[1]", 0.9),
                              ("hsize[0]", 0.1), ("hsize[2]", 0.1), ("hwrite", 0.5)):
        simulation.force(port, simulation.lanes(probability))
    for bit in range(12):
        simulation.force(f"haddr[{bit}]", simulation.lanes(0.08))
    nets["hrdata"] = []
    forced = []
    for bit in (0, 1):
        register = netlist.register(r"u_ahb_regs\.u_slave\.hrdata\[%d\]\$" % bit)
        hold = netlist.q(r"u_ahb_regs\.u_bridge\.hold_rdata\[%d\]\$" % bit)
        nets["hrdata"].append(register)
        forced += [netlist.cells[register][1]["Q"], hold]
    for net in forced:
        simulation.force(net, 0)
    id_load = simulation.get(netlist.cells[nets["hrdata"][0]][1]["D"])
    if simulation.get(netlist.cells[nets["hrdata"][1]][1]["D"]) != 0 or id_load == 0:
        raise SystemExit("metal_patch: the ID load of hrdata is not seen")
    cone = set()
    for register in nets["hrdata"]:
        cone |= netlist.cone(netlist.cells[register][1]["D"], 8)
    free = [n for n in cone if not (set(forced) & netlist.cone(n, 20))]
    nets["id_load"] = one(matches(netlist, simulation, free, id_load), "ID load of hrdata")

    # Complements of the two hrdata next states, where the netlist has them
    nets["hrdata_not_d"] = []
    simulation = Simulation(netlist, 15)
    for register in nets["hrdata"]:
        d = netlist.cells[register][1]["D"]
        found = [(n, inv) for n, inv in matches(netlist, simulation, netlist.cone(d, 2), simulation.get(d)) if inv]
        nets["hrdata_not_d"].append(found[0][0] if found else None)
    return nets


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self):
        self.gates = []
        self.count = 0

    def gate(self, master, inputs, group, name):
        net = f"eco_{name}"
        self.gates.append({"master": master, "inputs": inputs, "net": net, "group": group})
        return net


def build_patch(nets):
    patch = Patch()

    # Floor compare: each XOR gives 1 for a difference, or for equality where
    # the netlist holds the raw bit inverted
    signals = []
    for bit in range(16):
        raw, inverted = nets["raw"][bit]
        inverted ^= nets["scale_work_inverted"][bit]
        out = patch.gate("sg13g2_xor2_1", {"A": nets["scale_work"][bit], "B": raw}, "status", f"floor_xor_{bit}")
        signals.append((out, "equal" if inverted else "differ"))

    # NAND of two equal signals gives a difference, NOR of two differences
    # gives equality; an inverter mends a pair of unlike signals.
    level = 0
    while len(signals) > 1:
        signals.sort(key=lambda s: s[1])
        paired = []
        while signals:
            first = signals.pop(0)
            if not signals:
                paired.append(first)
                break
            second = signals.pop(0)
            if first[1] != second[1]:
                flipped = "equal" if second[1] == "differ" else "differ"
                second = (patch.gate("sg13g2_inv_1", {"A": second[0]}, "status", f"floor_flip_{level}_{len(paired)}"), flipped)
            master = "sg13g2_nand2_1" if first[1] == "equal" else "sg13g2_nor2_1"
            kind = "differ" if first[1] == "equal" else "equal"
            paired.append((patch.gate(master, {"A": first[0], "B": second[0]}, "status", f"floor_tree_{level}_{len(paired)}"), kind))
        signals = paired
        level += 1
    differ, kind = signals[0]
    if kind == "equal":
        differ = patch.gate("sg13g2_inv_1", {"A": differ}, "status", "floor_differ")

    # Sticky bit: set by finish with a difference, kept unless a write of 1
    # to bit 4 of STATUS clears it, the set winning
    flop = "floor_hit"
    not_event = patch.gate("sg13g2_nand2_1", {"A": nets["finish"], "B": differ}, "status", "floor_not_event")
    # The write clears with wdata[4] and the terms that clear singular with
    # wdata[3]; synthesis may have joined them into one, two or three nets.
    terms = nets["clear_terms"]
    clear_a = patch.gate("sg13g2_nand2_1", {"A": nets["wdata4"], "B": terms[0]}, "status", "floor_clear_a")
    if len(terms) == 1:
        not_keep = patch.gate("sg13g2_nand2_1", {"A": clear_a, "B": f"@{flop}"}, "status", "floor_not_keep")
    else:
        if len(terms) == 2:
            clear_b = patch.gate("sg13g2_inv_1", {"A": terms[1]}, "status", "floor_clear_b")
        else:
            clear_b = patch.gate("sg13g2_nand2_1", {"A": terms[1], "B": terms[2]}, "status", "floor_clear_b")
        not_keep = patch.gate("sg13g2_o21ai_1", {"A1": clear_a, "A2": clear_b, "B1": f"@{flop}"}, "status", "floor_not_keep")
    next_state = patch.gate("sg13g2_nand2_1", {"A": not_event, "B": not_keep}, "status", "floor_next")

    # STATUS bit 4 at the read data load of hold_rdata[4]
    read = nets["rdata4_net"]
    if nets["rdata4_inverted"]:
        read = patch.gate("sg13g2_inv_1", {"A": read}, "ahb", "status_read")
        read_new = patch.gate("sg13g2_a21oi_1", {"A1": nets["select"][0], "A2": f"@{flop}", "B1": read}, "ahb", "status_read_not")
    else:
        read_not = patch.gate("sg13g2_a21oi_1", {"A1": nets["select"][0], "A2": f"@{flop}", "B1": read}, "ahb", "status_read_not")
        read_new = patch.gate("sg13g2_inv_1", {"A": read_not}, "ahb", "status_read")
    if nets["select"][1]:
        raise SystemExit("metal_patch: only an inverted STATUS select was found")

    # ID revision 2: bit 0 loads 0 and bit 1 loads 1
    id_net, id_inverted = nets["id_load"]
    if id_inverted:
        not_load, load = id_net, patch.gate("sg13g2_inv_1", {"A": id_net}, "ahb", "id_load")
    else:
        load, not_load = id_net, patch.gate("sg13g2_inv_1", {"A": id_net}, "ahb", "id_not_load")
    hrdata_d = []
    for bit in (0, 1):
        register = nets["hrdata"][bit]
        not_d = nets["hrdata_not_d"][bit]
        if not_d is None:
            not_d = patch.gate("sg13g2_inv_1", {"A": f"%{register}"}, "ahb", f"id_not_d_{bit}")
        if bit == 0:
            hrdata_d.append(patch.gate("sg13g2_nor2_1", {"A": not_d, "B": load}, "ahb", "id_bit_0"))
        else:
            hrdata_d.append(patch.gate("sg13g2_nand2_1", {"A": not_d, "B": not_load}, "ahb", "id_bit_1"))

    rewires = [
        (nets["rdata4_gate"], nets["rdata4_pin"], read_new),
        (nets["hrdata"][0], "D", hrdata_d[0]),
        (nets["hrdata"][1], "D", hrdata_d[1]),
    ]
    return patch, flop, next_state, rewires


# ----------------------------------------------------------------------------
# Check of the patched logic against revision 2
# ----------------------------------------------------------------------------
def check_patch(netlist, nets, patch, flop_q, flop_d, rewires, report):
    """Adds the patch to a copy of the netlist and compares next states."""
    cells = dict(netlist.cells)
    for index, gate in enumerate(patch.gates):
        pins = {p: resolve(netlist, n, flop_q) for p, n in gate["inputs"].items()}
        pins[output_pin(netlist, gate["master"])] = gate["net"]
        cells[f"patch_{index}"] = (gate["master"], pins)
    cells["patch_flop"] = ("sg13g2_sdfrbpq_1", {"Q": flop_q, "D": flop_d})
    for inst, pin, net in rewires:
        master, pins = cells[inst]
        pins = dict(pins)
        pins[pin] = net
        cells[inst] = (master, pins)
    patched = Netlist(cells, netlist.functions)
    failures = 0
    inverse = lambda value: (~value) & MASK

    for seed in range(21, 25):
        old = Simulation(netlist, seed)
        new = Simulation(patched, seed)
        for port, probability in (("hsel", 0.9), ("hready", 0.9), ("htrans[1]", 0.9), ("hsize[1]", 0.9),
                                  ("hsize[0]", 0.1), ("hsize[2]", 0.1)):
            word = old.lanes(probability)
            old.force(port, word)
            new.force(port, word)
        for bit in range(12):
            word = old.lanes(0.08)
            old.force(f"haddr[{bit}]", word)
            new.force(f"haddr[{bit}]", word)
        address = [netlist.q(r"u_ahb_regs\.u_bridge\.address\[%d\]\$" % bit) for bit in range(8)]
        for bit in range(8):
            word = old.lanes(0.1 if bit != 1 else 0.9)
            old.force(address[bit], word)
            new.force(address[bit], word)
        chooser = random.Random(seed)
        products = []
        for lane in range(LANES):
            product = chooser.getrandbits(25)
            if lane % 2:
                product |= ((1 << chooser.randint(9, 25)) - 1) & ~0xFF
            products.append(product)
        for bit in range(8, 25):
            net = netlist.q(r"u_median_scale\.product\[%d\]\$" % bit)
            old.force(net, bits(products, bit))
            new.force(net, bits(products, bit))
        fh = old.random.getrandbits(LANES)
        old.force(flop_q, fh)
        new.force(flop_q, fh)

        # floor_hit
        raw = [((p + 256) >> 9) & 0xFFFF for p in products]
        differ = 0
        for bit in range(16):
            stored = old.get(nets["scale_work"][bit])
            if nets["scale_work_inverted"][bit]:
                stored = inverse(stored)
            differ |= stored ^ bits(raw, bit)
        value = [old.get(n) for n in address]
        status = MASK
        for bit in range(8):
            status &= value[bit] if bit == 1 else inverse(value[bit])
        clear = status & old.get(netlist.q(r"u_ahb_regs\.u_bridge\.access\$")) \
            & old.get(netlist.q(r"u_ahb_regs\.u_bridge\.write\$")) & old.get(nets["wdata4"])
        expected = (old.get(nets["finish"]) & differ) | (fh & inverse(clear))
        failures += compare(report, "floor_hit next state", new.get(flop_d), expected)

        # hold_rdata[4]
        select = status & inverse(old.get(netlist.q(r"u_ahb_regs\.u_registers\.acc_wait\$")))
        hold4 = netlist.register(r"u_ahb_regs\.u_bridge\.hold_rdata\[4\]\$")
        hold4_q, hold4_d = netlist.cells[hold4][1]["Q"], netlist.cells[hold4][1]["D"]
        low = Simulation(netlist, seed, {hold4_q: 0})
        high = Simulation(netlist, seed, {hold4_q: MASK})
        for net, word in old.value.items():
            if net != hold4_q and net not in netlist.driver or net in address:
                low.force(net, word)
                high.force(net, word)
        load = inverse(low.get(hold4_d) ^ high.get(hold4_d))
        expected = (load & (low.get(hold4_d) | (select & fh))) | (inverse(load) & old.get(hold4_q))
        failures += compare(report, "hold_rdata[4] next state", new.get(hold4_d), expected)

        # hrdata[1:0]
        id_forced = Simulation(netlist, seed)
        for net, word in old.value.items():
            if net not in netlist.driver or net in address:
                id_forced.force(net, word)
        for bit in (0, 1):
            id_forced.force(netlist.cells[nets["hrdata"][bit]][1]["Q"], 0)
            id_forced.force(netlist.q(r"u_ahb_regs\.u_bridge\.hold_rdata\[%d\]\$" % bit), 0)
        id_load = id_forced.get(netlist.cells[nets["hrdata"][0]][1]["D"])
        d0 = old.get(netlist.cells[nets["hrdata"][0]][1]["D"])
        d1 = old.get(netlist.cells[nets["hrdata"][1]][1]["D"])
        failures += compare(report, "hrdata[0] next state", new.get(rewires[1][2]), d0 & inverse(id_load))
        failures += compare(report, "hrdata[1] next state", new.get(rewires[2][2]), d1 | id_load)
    return failures


def compare(report, what, got, expected):
    wrong = bin(got ^ expected).count("1")
    report.append(f"{'PASS' if wrong == 0 else 'FAIL'} {what}: {wrong} of {LANES} lanes differ")
    return 1 if wrong else 0


def output_pin(netlist, master):
    return next(iter(netlist.functions[master]))


def resolve(netlist, reference, flop_q):
    if reference.startswith("@"):
        return flop_q
    if reference.startswith("%"):
        return netlist.cells[reference[1:]][1]["D"]
    return reference


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
def free_spares(netlist, locations):
    spares = defaultdict(list)
    for name, (cell, pins) in netlist.cells.items():
        if not name.startswith("spare_") or "_tie" in name or "antenna" in name:
            continue
        output = [n for p, n in pins.items() if p in OUTPUT_PINS]
        if "flop" in name:
            if "flop_core_clk" not in name:
                continue
        elif output and output[0] and netlist.loads.get(output[0]):
            continue
        spares[cell].append((name, locations[name]))
    return spares


FANOUT_LIMIT = 8
LONG_WIRE = 150.0


def root_of(netlist, net):
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        cell, pins = netlist.cells[name]
        if not cell.startswith("sg13g2_buf_"):
            break
        net = pins["A"]
    return net


def reset_with_room(netlist, net, locations, target):
    root = root_of(netlist, net)
    candidates = []
    for candidate, (name, pin) in netlist.driver.items():
        cell = netlist.cells[name][0]
        if not cell.startswith("sg13g2_buf_") or len(netlist.loads[candidate]) >= FANOUT_LIMIT:
            continue
        if root_of(netlist, candidate) != root:
            continue
        x, y = locations[name]
        candidates.append(((x - target[0]) ** 2 + (y - target[1]) ** 2, candidate))
    if not candidates:
        raise SystemExit("metal_patch: no net of the core reset has room for the new flop")
    return min(candidates)[1]


def cluster_of(name):
    return re.sub(r"_(inv|nand2|nor2|a21oi|o21ai|xor2|mux2|buf|flop).*$", "", name[len("spare_"):])


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    netlist_path, def_path, out_path, report_path = sys.argv[1:5]
    netlist = Netlist(read_netlist(netlist_path), read_functions())
    locations = read_locations(def_path)

    # Of equal nets, the one with a pin nearest the scale registers, so that
    # the new branch stays short
    scale_target = None
    def near(net):
        nonlocal scale_target
        if scale_target is None:
            points = [locations[netlist.register(r"u_median_scale\.scale_work\[%d\]\$" % b)] for b in range(16)]
            scale_target = (sum(p[0] for p in points) / 16, sum(p[1] for p in points) / 16)
        pins = [netlist.driver[net][0]] if net in netlist.driver else []
        pins += [name for name, _ in netlist.loads.get(net, [])]
        return min((locations[n][0] - scale_target[0]) ** 2 + (locations[n][1] - scale_target[1]) ** 2
                   for n in pins if n in locations)
    nets = find_nets(netlist, near)
    patch, flop, next_state, rewires = build_patch(nets)
    spares = free_spares(netlist, locations)

    # Targets: the compare and the sticky bit between the scale registers and
    # singular, the read-data gates beside the registers that they feed
    def centroid(names):
        points = [locations[n] for n in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    status_target = centroid([netlist.register(r"u_median_scale\.scale_work\[%d\]\$" % b) for b in range(16)]
                             + [nets["reset_of"]])
    ahb_target = centroid(nets["hrdata"] + [netlist.register(r"u_ahb_regs\.u_bridge\.hold_rdata\[4\]\$")])
    targets = {"status": status_target, "ahb": ahb_target}

    # A gate takes a spare of its own cluster first, the nearest one after.
    used = {}
    def take(master, target, cluster):
        pool = spares[master]
        if not pool:
            raise SystemExit(f"metal_patch: no spare {master} left")
        pool.sort(key=lambda s: (cluster_of(s[0]) != cluster,
                                 (s[1][0] - target[0]) ** 2 + (s[1][1] - target[1]) ** 2))
        name, location = pool.pop(0)
        return name, location

    flop_name, _ = take("sg13g2_sdfrbpq_1", status_target, "status")
    flop_q = netlist.cells[flop_name][1]["Q"]
    for gate in patch.gates:
        gate["spare"], gate["location"] = take(gate["master"], targets[gate["group"]], gate["group"])
        used[gate["spare"]] = gate

    # A reused net whose driver has drive 1 and lies more than LONG_WIRE um
    # from a spare that it is to feed would break the slew limit on the new
    # branch (1.16 ns over 413 um on the first patch of the gated base), so it
    # reaches that spare through a spare buffer taken nearest its driver.
    buffered = {}
    for gate in list(patch.gates):
        for pin, net in gate["inputs"].items():
            if net.startswith(("eco_", "@", "%")) or net not in netlist.driver:
                continue
            driver = netlist.driver[net][0]
            if not re.search(r"_1$", netlist.cells[driver][0]) or driver not in locations:
                continue
            start, end = locations[driver], gate["location"]
            if abs(start[0] - end[0]) + abs(start[1] - end[1]) <= LONG_WIRE:
                continue
            if net not in buffered:
                name = f"eco_drive_{len(buffered)}"
                spare, location = take("sg13g2_buf_2", start, None)
                patch.gates.append({"master": "sg13g2_buf_2", "inputs": {"A": net}, "net": name,
                                    "group": gate["group"], "spare": spare, "location": location})
                used[spare] = patch.gates[-1]
                buffered[net] = name
            gate["inputs"][pin] = buffered[net]

    # Reset: a net of the buffer tree that resets singular, with room for one
    # more load, nearest the flop
    reset_net = reset_with_room(netlist, netlist.cells[nets["reset_of"]][1]["RESET_B"],
                                locations, locations[flop_name])

    # Fanout of every reused net, with the patch's loads added
    added = defaultdict(int)
    for gate in patch.gates:
        for net in gate["inputs"].values():
            if not net.startswith(("eco_", "@", "%")):
                added[net] += 1
    for net, count in added.items():
        if len(netlist.loads[net]) + count > FANOUT_LIMIT:
            raise SystemExit(f"metal_patch: {net} would drive {len(netlist.loads[net]) + count} loads")

    report = []
    failures = check_patch(netlist, nets, patch, flop_q, next_state, rewires, report)
    flop_target = locations[flop_name]

    # Tcl: existing nets by a pin that they drive or load, new nets by name
    def reference(net):
        if net.startswith("@"):
            return f"{{pin {tcl_name(flop_name)} Q}}"
        if net.startswith("%"):
            return f"{{pin {tcl_name(net[1:])} D}}"
        if net.startswith("eco_"):
            return f"{{new {net}}}"
        inst, pin = netlist.driver[net]
        return f"{{pin {tcl_name(inst)} {pin}}}"

    lines = [
        "# generated by scripts/metal_patch.py from the routed revision 1 netlist; do not edit",
        "# patch_gate SPARE PIN NET ... : inputs of a spare gate and its output net",
        "# patch_rewire INSTANCE PIN NET : an existing pin moved to another net",
        "",
    ]
    for gate in patch.gates:
        pins = " ".join(f"{p} {reference(n)}" for p, n in gate["inputs"].items())
        lines.append(f"patch_gate {gate['spare']} {output_pin(netlist, gate['master'])} {gate['net']} {pins}")
    lines.append("")
    lines.append(f"patch_flop {tcl_name(flop_name)} D {reference(next_state)} RESET_B {reference(reset_net) if reset_net in netlist.driver else '{port ' + reset_net + '}'}")
    lines.append("")
    for inst, pin, net in rewires:
        lines.append(f"patch_rewire {tcl_name(inst)} {pin} {reference(net)}")
    open(out_path, "w").write("\n".join(lines) + "\n")

    # Report: spares used against those placed, by cluster and master
    placed = defaultdict(int)
    for name, (cell, pins) in netlist.cells.items():
        if name.startswith("spare_") and "_tie" not in name:
            placed[(cluster_of(name), cell)] += 1
    taken = defaultdict(int)
    for gate in patch.gates:
        taken[(cluster_of(gate["spare"]), gate["master"])] += 1
    taken[(cluster_of(flop_name), "sg13g2_sdfrbpq_1")] += 1
    summary = [f"patch: {len(patch.gates)} gates and 1 flop ({flop_name} at {flop_target[0]:.1f} {flop_target[1]:.1f})"]
    summary.append(f"{'cluster':<16} {'master':<18} {'used':>4} {'placed':>6}")
    for key in sorted(taken):
        summary.append(f"{key[0]:<16} {key[1]:<18} {taken[key]:>4} {placed[key]:>6}")
    summary.append("")
    summary.append("existing nets reused:")
    for bit, (net, inverted) in enumerate(nets["raw"]):
        stored = " (register holds its complement)" if nets["scale_work_inverted"][bit] else ""
        summary.append(f"  raw scale bit {bit:<2}          {net}{' (inverted)' if inverted else ''}{stored}")
    summary.append(f"  STATUS read select       {nets['select'][0]}")
    summary.append(f"  clear terms of singular  {' '.join(nets['clear_terms'])}")
    summary.append(f"  read data bit 4          {nets['rdata4_net']} at {nets['rdata4_gate']}/{nets['rdata4_pin']}"
                   f"{' (inverted)' if nets['rdata4_inverted'] else ''}")
    summary.append(f"  ID load of hrdata        {nets['id_load'][0]}{' (inverted)' if nets['id_load'][1] else ''}")
    summary.append(f"  reset of floor_hit       {reset_net}")
    summary.append("")
    summary.extend(report)
    open(report_path, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        raise SystemExit(f"metal_patch: {failures} next-state checks failed")


if __name__ == "__main__":
    main()
